# Braunite-TRK

Braunite-TRK is a Galileo E1/E5a/E5b tracking engine with cascaded carrier
ambiguity fixing, built as a hard block in IHP SG13G2 with a 122.76 MHz core
clock. Four placements of one channel tile (`trk_tile`, level `tile`) track
four satellites each on twelve channel-bands. The top partition (`trk_top`,
level `top`) holds the sample input, the time-shared discriminator and loop
filter pipeline with E1-to-E5 aiding, the extra-wide-lane, wide-lane and
narrow-lane combiner, a 512-record measurement queue and the APB3 slave. The
design holds ten SRAMs of the kit.

![Routed top with the four tiles](runs/top_final.png)

The design is **not signed off**. The RTL is frozen at commit 676a986.
Both levels are routed to GDS by `make tile top`. The tile's sign-off
(`signoff run signoff/tile.toml`) passes all 27 checks that apply, DRC,
LVS, IR drop, timing in both modes at every corner, the gate-level runs
and mutants among them, and stays open on its size. The top's sign-off
(`signoff run signoff/top.toml`, fifth pass, commit 6d5105d) passes all 28
checks that apply, DRC, LVS, equivalence with the RTL, timing and the
gate-level runs among them, and stays open on its size and on the tile's
verdict (`levels`). Both
levels exceed the planned cell counts with the function as specified
(`signoff/pending`).

## Targets and results

The figures below come from the runs named in the last column. Hold-buffer
figures are by level, by cause and as placed, from `make check-hold`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dump latency, last sample to east port | at most 12 cycles, constant | 11 cycles, spread 0 | top sign-off, bench, commit b6c5c81 |
| E1 and E5 sample rate per tile | 3.0 and 2.0 cycles per sample | 3.0 and 2.0 | same |
| Cascaded fixes of 16 satellites | within 50,000 cycles | 16 of 16 with the known integers, 25,717 cycles | same, run `test=fixing` |
| Bench runs | all pass | 12 of 12 (19 of 19 items); tile configuration 13 of 13 | top and tile sign-off |
| Gate-level runs | all pass | tile 20 of 20; top 24 of 24 items, on the synthesized and final netlists | tile and top sign-off |
| Mutants caught, top configuration | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | top sign-off |
| Mutants caught, tile configuration | 85% | 26 of 30, 16 of 20 control | tile sign-off, commit 9fea587 |
| Line and branch coverage | 90% each | pass | top and tile sign-off |
| Tile size | 32,000 cells (48,000 at synthesis) | 79,114 cells, 10,627 flops | tile sign-off, check `size` (open) |
| Top size | 26,000 cells (39,000 at synthesis) | 49,080 logic cells, 6,868 flops | top sign-off, check `size` (open) |
| Tile utilization | 52% | 52% at the floorplan, 54.8% after placement | `make check-floorplan` |
| Channels between tiles | at most 40 um | 37.8 um | `make check-floorplan` |
| Outline | about 2:1, west to east | 6,750 x 2,986 um (2.26:1), 20.16 mm2 | top floorplan |
| Setup and hold, tile, extracted | 0 | func setup +0.021 (slow), +0.398, +0.443 ns; hold +0.100, +0.068, +0.044 ns; shift setup +6.606, hold +0.045 ns | `make tile`, `runs/tile_backend.rst` |
| Setup and hold, top, extracted | 0 | func setup +0.007 (slow), +1.033, +1.175 ns; hold +0.094, +0.063, +0.045 ns; shift setup +5.707, hold +0.255, +0.128, +0.051 ns | `make top`, fifth pass, commit 6d5105d; sign-off reads setup +0.052 ns, hold +0.056 ns |
| Flat timing across both levels | 0 | func setup +0.007 (slow), +0.961, +1.139 ns; hold +0.094, +0.063, +0.044 ns; shift setup +5.204 (slow), hold +0.121 (slow), +0.108 (typical), +0.051 ns (fast) | `make check-flat`, fifth pass |
| Skew and insertion in a tile | 0.6 ns, 2.7 ns | 0.234 ns, 1.950 ns (slow); 0.114 ns, 0.859 ns (fast) | `make check-clocks` |
| Skew and insertion across the block, from the ports | 0.8 ns, 5.1 ns | core_clk 0.522 ns over 48,796 flops, tiles included, latest 4.924 ns; e5_clk latest 5.051 ns; scan_clk in shift 0.522 ns over 49,376 flops, latest 4.013 ns (slow) | `make check-clocks`, fifth pass |
| Hold-buffer area, tile | under 8% | 0.18%: 172 cells, 2,809 um2 (SRAM 49, scan 114, other 2,645 um2, crossings 0) | `make check-hold` |
| Hold-buffer area, top | under 8% | 0.62%: 434 cells, 7,089 um2 (SRAM 3,725, crossings 980, scan 1,192, other 1,192 um2) | `make check-hold`, fifth pass |
| Hold-buffer area as placed | under 8% | 0.25%: 18,324 um2 of 7,285,836 um2 | `make check-hold`, fifth pass |
| Scan shift and reset simulations | pass | 16 top chains of 3,085 to 3,087 cells through the tiles and 4 tile chains, six runs each; no unknown control output after reset at either level | `make check-scan`, `make check-reset-x` |
| DRC, LVS, antenna, grid, IR drop | clean | tile pass; top pass (DRC 0 markers, LVS 12 of 12, the tiles and SRAMs as black boxes) | tile and top sign-off |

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
and cause. Both levels exceed their size limits with the function as
specified (tile 79,114 cells against 48,000, top 49,080 against 39,000),
so neither level can give SIGNOFF PASS, and the top's `levels` check stays
open with the tile's verdict. The project's own checks (scan shift, reset,
flat timing, clock trees, hold-buffer area, floorplan) passed on the fifth
top pass and failed on their bad cases. Still open in the design review:
the sizes (R12, R15) and a run across many code epochs with Doppler (S1).
The tile's configuration handshake (acknowledge in the third cycle) is
checked by no run, since the bench sees the tile only through the top's
ports.
