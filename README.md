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

The design is **not signed off**. The RTL is frozen at commit 676a986.
The tile has been routed to GDS, and its sign-off (`signoff run
signoff/tile.toml`) passes 26 checks, DRC, LVS, IR drop, timing at every
corner and mode and the gate-level simulations among them, and fails on
mutants (19 of 30 caught at the tile) with its size open. The top has been
routed to GDS three times; the third pass carries the corrections of the
clock trunks' net names and of the grid over the tiles that stopped the
second pass's sign-off, and its sign-off results are listed under open
items below.

## Targets and results

The figures below come from the runs named in the last column. A dash means
that the figure has not been measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dump latency, last sample to east port | at most 12 cycles, constant | 11 cycles, spread 0 | `.ci/run` at commit 30e425a |
| E1 and E5 sample rate per tile | 3.0 and 2.0 cycles per sample | 3.0 and 2.0 | same |
| Cascaded fixes of 16 satellites | within 50,000 cycles | 16 of 16 with the known integers, 25,717 cycles | same, run `test=fixing` |
| Bench runs | all pass | 12 of 12 (19 of 19 items); tile configuration 13 of 13 | same; tile sign-off at commit cf1d7d9 |
| Gate-level runs of the tile | all pass | 20 of 20 on the synthesized and routed netlists | tile sign-off, commit cf1d7d9 |
| Mutants caught, top configuration | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `.ci/run` at commit 30e425a |
| Mutants caught, tile configuration | 85% | 19 of 30 (63%), 18 of 20 control | tile sign-off, commit cf1d7d9 |
| Line and branch coverage | 90% each | pass (98.75%, 98.14% at commit 23804ce) | `.ci/run` at commit 30e425a |
| Tile size | 32,000 cells (48,000 at synthesis) | 79,114 cells, 10,627 flops | tile sign-off |
| Top size | 26,000 cells (39,000 at synthesis) | 49,162 logic cells, 6,713 flops | top sign-off, check `size` |
| Tile utilization | 52% | 52% at the floorplan, 54.8% after placement | `make place`, `runs/table.rst` |
| Channels between tiles | at most 40 um | 37.8 um | `make check-floorplan` |
| Outline | about 2:1, west to east | 6,750 x 2,986 um (2.26:1), 20.16 mm2 | top floorplan |
| Setup, slow corner, after placement | WNS no worse than -0.41 ns | tile +0.491 ns; top +0.002 ns | `make place`, commit 1101a91 |
| Setup and hold, routed tile, extracted | 0 | setup +0.021 (slow), +0.398, +0.443 ns; hold +0.100, +0.068, +0.044 ns; shift +6.606 / +0.045 ns | `make tile`, `runs/tile_backend.rst` |
| Tile skew and insertion, slow | 0.6 ns, 2.7 ns | 0.234 ns over the flops, 1.950 ns | `make check-clocks`, routed tile |
| Hold-buffer area, tile | under 8% | 0.18% (169 cells, 2,760 um2: ports 166, scan 3) | tree stage of `make tile` |
| Tile DRC, LVS, antenna, grid, IR | clean | pass | tile sign-off, commit cf1d7d9 |
| Setup and hold, routed top, extracted | 0 | setup -0.070 (slow, TNS -0.5), +0.129, +0.288 ns; hold +0.077, +0.060, +0.035 ns; shift +5.948 / +0.058 ns | `make top`, third pass, `runs/top_backend.rst` |
| Flat timing, func, slow and fast | 0 | setup -0.201 ns (TNS -1.2) slow, +0.250 fast; hold +0.077, +0.035 ns | `make check-flat`, third pass |
| Top core tree, slow, extracted | 0.8 ns skew, 5.1 ns from the ports | 0.337 ns over the top's registers, mean 4.857 ns, latest 4.964 ns | third pass timing report |
| Scan shift and reset simulations, top | pass | 16 chains of 3,075 to 3,077 cells through the tiles; no unknown in 648 core cycles | `make check-scan`, `make check-reset-x`, third pass |
| Top grid, IR, antenna, routing, electrical | clean | pass | `signoff run signoff/top.toml --only ...`, third pass |
| Top DRC, LVS, gate-level runs | clean, all pass | - | not run to the end in this pass |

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

Every miss of the sign-off is listed in `signoff/pending` with its figure
and cause. The sizes of both levels exceed the planned cell counts with the
function as specified. The tile's mutants reach 63% against 85%. The
top's partial sign-off of its third pass (all checks but DRC, LVS, the
gate-level runs, bench, mutants and coverage, which pass in CI on the RTL)
fails on slack (-0.004 ns at an SRAM read and -0.034 ns at `scan_out[3]`),
on two unread address bits not yet listed, on the raw core reset reaching
the tiles' own synchronizers, and on the chains' hops between clocks, which
the func constraints leave unbounded. Flat timing misses setup by 0.201 ns
at the slow corner. The top's DRC and LVS have not run to the end, and the
insertion delay has not been measured flat from the ports.
