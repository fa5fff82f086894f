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

The design is **not signed off**. Both levels are synthesized and placed
within the placement bound. The tile has been routed to GDS, passed LVS,
routing, antenna, grid and clock checks of the sign-off, and missed setup
and capacitance on its routed database, which the ECO stage has not yet
repaired. The
top is placed and has had trial scan stitching and clock trees, but is not
routed, and no sign-off of its layout has run.

## Targets and results

The figures below come from the runs named in the last column. A dash means
that the figure has not been measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dump latency, last sample to east port | at most 12 cycles, constant | 11 cycles, spread 0 | `signoff run signoff/top.toml --only lock,design,bench`, commit 23804ce |
| E1 and E5 sample rate per tile | 3.0 and 2.0 cycles per sample | 3.0 and 2.0 | same |
| Cascaded fixes of 16 satellites | within 50,000 cycles | 16 of 16 with the known integers, 25,717 cycles | same, run `test=fixing` |
| Bench runs | all pass | 12 of 12; tile configuration 13 of 13 items | same; `signoff run signoff/tile.toml --only bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `--only lock,design,bench,mutants`, commit 23804ce |
| Line and branch coverage | 90% each | 98.75%, 98.14% | `--only lock,design,bench,coverage`, commit 23804ce |
| Tile size | 32,000 cells (48,000 at synthesis) | 78,350 logic cells, 10,238 flops | `signoff run signoff/tile.toml --only lock,size`, commit 23804ce |
| Top size | 26,000 cells (39,000 at synthesis) | 49,162 logic cells, 6,713 flops | `signoff run signoff/top.toml --only lock,size`, commit 23804ce |
| Tile utilization | 52% | 52% at the floorplan, 54.9% after placement | `make place`, `runs/table.rst` |
| Channels between tiles | at most 40 um | 37.8 um | `make check-floorplan` on the placed top |
| Outline | about 2:1, west to east | 6,699 x 2,956 um (2.27:1) | top floorplan |
| Setup, slow corner, after placement | WNS no worse than -0.41 ns | tile +0.006 ns; top -0.113 ns (TNS -0.2) | `runs/table.rst`, commit 5c99961 |
| Setup, routed tile, slow, extracted | 0 | -1.194 ns before the ECO, -1.021 ns (TNS -69.4) after it | `runs/tile_backend.rst` |
| Hold, routed tile, slow, typical, fast | 0 | +0.073, +0.047, +0.029 ns | routed tile before the ECO |
| Tile skew and insertion, slow | 0.6 ns, 2.7 ns | 0.242 ns over the flops, 1.977 ns | `make check-clocks`, routed tile before the ECO |
| Hold-buffer area, tile | under 8% | 0.19% (177 cells, 2,890 um2: SRAM 65, scan 147, other 2,678, crossings 0) | `make check-hold`, routed tile before the ECO |
| Tile LVS, routing, antenna | clean | pass | `signoff run signoff/tile.toml`, routed tile before the ECO |
| Block skew and insertion, top hold buffers, flat timing, IR drop, top DRC and LVS | as the specification | - | not run: the top is not routed |

## Building

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan flops and placement of both levels under `build/` |
| `make check-floorplan` | The project's own check of the placed tile against the floorplan and scan targets |
| `make tile`, `make top` | Scan chains, clock tree, routing, ECO, fill, extraction, GDS, timing reports and the tile's views |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the project's own checks with their bad cases |
| `make check-scan`, `make check-reset-x` | The project's scan shift and reset simulations of the final netlists |
| `make check-clocks`, `make check-hold`, `make check-flat` | The project's skew and insertion, hold-buffer area and flat timing checks |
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
The tile still misses setup at the slow corner by 1.021 ns after its ECO,
and one ECO buffer is over its capacitance limit. The tile's DRC result is
not yet recorded. The top's
trial clock tree reached a mean insertion of 5.7 ns at its own registers
(slow corner), above the 5.1 ns target, and left setup misses of up to
4.3 ns. Its routing, views, GDS and every layout check are still to run.
