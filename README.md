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

The design is **not signed off**. Both levels are synthesized and placed,
and the placed tile meets the core period at the slow corner. The top still
misses it after placement. Scan stitching, clock trees, routing, GDS and the
sign-off runs of the layout are not complete at either level.

## Targets and results

The figures below come from the runs named in the last column. A dash means
that the figure has not been measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dump latency, last sample to east port | at most 12 cycles, constant | 11 cycles, spread 0 | `signoff run signoff/top.toml --only lock,design,bench`, commit 23804ce |
| E1 and E5 sample rate per tile | 3.0 and 2.0 cycles per sample | 3.0 and 2.0 | same |
| Cascaded fixes of 16 satellites | within 50,000 cycles | 16 of 16 with the known integers, 25,718 cycles | same, run `test=fixing` |
| Bench runs | all pass | 12 of 12 | same |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `--only lock,design,bench,mutants`, commit 23804ce |
| Line and branch coverage | 90% each | 98.75%, 98.14% | `--only lock,design,bench,coverage`, commit 23804ce |
| Tile size | 32,000 cells (48,000 at synthesis) | 78,350 logic cells, 10,238 flops | `signoff run signoff/tile.toml --only lock,size`, commit 23804ce |
| Top size | 26,000 cells (39,000 at synthesis) | 49,162 logic cells, 6,713 flops | `signoff run signoff/top.toml --only lock,size`, commit 23804ce |
| Tile utilization | 52% | 52% at the floorplan, 54.9% after placement | `make place`, `runs/table.rst` |
| Channels between tiles | at most 40 um | 37.8 um | top floorplan |
| Outline | about 2:1, west to east | 6,699 x 2,956 um (2.27:1) | top floorplan |
| Setup, slow corner, after placement | WNS no worse than -0.41 ns | tile +0.006 ns; top -1.41 ns on a trial database | tile: `make place`, commit 23804ce; top: `runs/top_repair.rst` |
| Hold at slow, typical, fast; skew; insertion; hold-buffer area; IR drop; DRC; LVS | as the specification | - | not run |

## Building

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan flops and placement of both levels under `build/` |
| `make check-floorplan` | The project's own check of the placed tile against the floorplan and scan targets |
| `make check-exceptions` | The project's own check that the crossings' hold exceptions cut only scan flops' functional inputs |
| `python3 model/gen_cases.py --check` | Regenerates the test cases and compares them with `tests/cases/` |
| `bash .ci/run` | The CI test command: bench with mutants, tile placement, early sign-off of both levels and the project's checks |

A stage reruns when the content of its inputs changes. `build/` is a link
to a folder under `/var/cache`, made by hand; `.ci/run` makes an empty one
when it is missing.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Function, arithmetic, latency, loop pipeline, clocks, resets, floorplan, tile port budgets, sizes |
| `doc/interface.rst` | Ports, handshakes, registers, dump words and measurement records |
| `doc/design_review.rst` | Review findings, fixes and the runs that cover them |
| `doc/verification.rst` | Testbench runs, what each one checks, mutants and coverage |
| `runs/table.rst` | Table of flow runs and records of the runs that decided something |

## Open items

Every miss is listed in `signoff/pending` with its figure. The sizes of
both levels exceed the planned cell counts with the function as specified.
The top misses setup after placement. The back end from scan stitching to
GDS and the tile's views is not yet complete, so no layout check of the
sign-off has run.
