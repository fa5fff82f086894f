# Braunite-TRK

Braunite-TRK is a Galileo E1/E5a/E5b tracking engine with cascaded carrier
ambiguity fixing, built as a hard block in IHP SG13G2 with a 122.76 MHz core
clock. Four placements of one channel tile (`trk_tile`, level `tile`) track
four satellites each on twelve channel-bands. The top partition (`trk_top`,
level `top`) holds the sample input, the time-shared discriminator and loop
filter pipeline with E1-to-E5 aiding, the extra-wide-lane, wide-lane and
narrow-lane combiner, a 512-record measurement queue and the APB3 slave. The
design holds ten SRAMs of the kit.

![Placed tile](runs/tile_place.png)

The design is **not signed off**. It has been taken through placement at
both levels. Clock trees, routing, GDS and the sign-off runs of the layout
are not done yet, and setup timing after placement misses at both levels.

## Targets and results

The figures below come from the runs named in the last column. A dash means
that the figure has not been measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dump latency, last sample to east port | at most 12 cycles, constant | 11 cycles, spread 0 | `signoff run signoff/top.toml --only bench`, commit 6ed7547 |
| E1 and E5 sample rate per tile | 3.0 and 2.0 cycles per sample | 3.0 and 2.0 | same |
| Cascaded fixes of 16 satellites | within 50,000 cycles | 16 of 16 with the known integers, 25,699 cycles | same, run `test=fixing` |
| Bench runs | all pass | 10 of 10 | same |
| Tile size | 32,000 cells (48,000 at synthesis) | 70,763 logic cells, 10,205 flops | `signoff run signoff/tile.toml --only size`, commit 42f2f46 |
| Top size | 26,000 cells (39,000 at synthesis) | 41,913 logic cells, 6,520 flops | `signoff run signoff/top.toml --only size`, commit 42f2f46 |
| Tile utilization | 52% | 52% at the floorplan, 55.7% after placement | `make place`, `runs/table.rst` |
| Channels between tiles | at most 40 um | 37.8 um | top floorplan |
| Outline | about 2:1, west to east | 6,626 x 2,903 um (2.28:1) | top floorplan |
| Setup, slow corner, after placement | WNS no worse than -0.41 ns | tile -1.76 ns, top -13.5 ns | `make place`, `runs/table.rst` |
| Mutants caught | 85% of 30, 70% of 20 | 50%, 55% | `signoff run signoff/top.toml --only mutants`, commit d7ecbeb |
| Hold at slow, typical, fast; skew; insertion; IR drop; DRC; LVS | as the specification | - | not run |

## Building

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan flops and placement of both levels under `build/` |
| `make check-floorplan` | The project's own check of the placed tile against the floorplan and scan targets |
| `python3 model/gen_cases.py --check` | Regenerates the test cases and compares them with `tests/cases/` |
| `bash .ci/run` | The CI test command: bench, tile placement, early sign-off of both levels and the floorplan check |

`build/` is a link to a folder under `/var/cache`, made by hand; `.ci/run`
makes it when it is missing.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Function, arithmetic, latency, loop pipeline, clocks, resets, floorplan, tile port budgets |
| `doc/interface.rst` | Ports, handshakes, registers, dump words and measurement records |
| `doc/design_review.rst` | Review findings, fixes and the runs that cover them |
| `doc/verification.rst` | Testbench runs and what each one checks |
| `runs/table.rst` | Table of flow runs and records of the runs that decided something |

## Open items

Every miss is listed in `signoff/pending` with its figure. The main ones
are the sizes of both levels, which exceed the planned cell counts with the
function as specified, and setup timing after placement. The scan chains are
not stitched, and no flow step after placement exists yet.
