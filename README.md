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
Both levels are routed to GDS by `make tile top`. The last full sign-offs
ran on the fifth top pass (commit 6d5105d) and the tile of commit 9fea587,
under the earlier size limits: every check passed but the size at both
levels and the top's `levels`, which follows the tile. The limits of the
RTL freeze correct the plan to 80,000 cells a tile and 50,000 in the top,
which both levels meet, and add die-area goals that both dies meet; no
sign-off has run under them yet, and `signoff/pending` is empty. The sixth
top pass (rows in the tile channels, window read registers beside their
banks) is routed in a trial build and recorded in `runs/top_backend.rst`;
one clean `make signoff` of it has not run. The figures below are the
fifth pass's unless named.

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
| Tile size | plan 80,000 cells (limit 160,000) | 79,114 logic cells, 10,627 flops | synthesis, `make unit-sizes`; size check not yet run under this limit |
| Top size | plan 50,000 cells (limit 100,000) | 49,080 logic cells, 6,868 flops | same |
| Tile utilization | 52% | 52% at the floorplan, 54.8% after placement | `make check-floorplan` |
| Channels between tiles | at most 40 um | 37.8 um | `make check-floorplan` |
| Outline | about 2:1, west to east | 6,750 x 2,986 um (2.26:1), 20.16 mm2 | top floorplan |
| Setup and hold, tile, extracted | 0 | func setup +0.021 (slow), +0.398, +0.443 ns; hold +0.100, +0.068, +0.044 ns; shift setup +6.606, hold +0.045 ns | `make tile`, `runs/tile_backend.rst` |
| Setup and hold, top, extracted | 0 | sixth pass (trial): func setup +0.066 (slow), hold +0.037 (fast); fifth pass: func setup +0.007 (slow), +1.033, +1.175 ns; hold +0.094, +0.063, +0.045 ns; shift setup +5.707, hold +0.255, +0.128, +0.051 ns | `make top`, fifth pass, commit 6d5105d; sign-off reads setup +0.052 ns, hold +0.056 ns |
| Flat timing across both levels | 0 | func setup +0.007 (slow), +0.961, +1.139 ns; hold +0.094, +0.063, +0.044 ns; shift setup +5.204 (slow), hold +0.121 (slow), +0.108 (typical), +0.051 ns (fast) | `make check-flat`, fifth pass |
| Skew and insertion in a tile | 0.6 ns, 2.7 ns | 0.234 ns, 1.950 ns (slow); 0.114 ns, 0.859 ns (fast) | `make check-clocks` |
| Skew and insertion across the block, from the ports | 0.8 ns, 5.1 ns | core_clk 0.522 ns over 48,796 flops, tiles included, latest 4.924 ns; e5_clk latest 5.051 ns (sixth pass: core_clk 0.479 ns, latest 4.988 ns; e5_clk 4.792 ns); scan_clk in shift 0.522 ns over 49,376 flops, latest 4.013 ns (slow) | `make check-clocks`, fifth pass |
| Hold-buffer area, tile | under 8% | 0.18%: 172 cells, 2,809 um2 | `make check-hold` |
| Hold-buffer area, top | under 8% | 0.62%: 434 cells, 7,089 um2 | `make check-hold`, fifth pass |
| Hold-buffer area as placed | under 8% | 0.25%: 1,122 cells, 18,324 um2 of 7,285,836 um2 | `make check-hold`, fifth pass |
| Scan shift and reset simulations | pass | 16 top chains of 3,085 to 3,087 cells through the tiles and 4 tile chains, six runs each; no unknown control output after reset at either level | `make check-scan`, `make check-reset-x` |
| DRC, LVS, antenna, grid, IR drop | clean | tile pass; top pass (DRC 0 markers, LVS 12 of 12, the tiles and SRAMs as black boxes) | tile and top sign-off |

Hold-buffer area by cause (`make check-hold`, fifth pass), in um2. Every
buffer is a 16.33 um2 delay cell, charged to the worst hold path through it
at the fast corner; the specification gives each cause and its bound.

| Cause | Tile | Top | As placed |
|---|---|---|---|
| Tile input ports (`upd_`, `smp_`, `cfg_`, `dmp_`) | 2,646 | | 10,581 |
| SRAM inputs | 49 | 3,725 | 3,921 |
| Scan | 114 | 1,192 | 1,649 |
| APB inputs | | 816 | 816 |
| Sample crossings to `core_clk` (E5, E1) | | 980 | 980 |
| Synchronizer outputs | | 294 | 294 |
| Register to register | | 82 | 82 |
| Total | 2,809 (0.18%) | 7,089 (0.62%) | 18,324 (0.25%) |

## Building

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan flops and placement of both levels under `build/` |
| `make check-floorplan` | The project's own check of the placed tile against the floorplan and scan targets |
| `make tile`, `make top` | Scan chains, clock tree, routing, ECO, fill, extraction, GDS, timing reports and the tile's views |
| `make signoff` | Both levels to GDS, `signoff run` on each (the tile's beside the top's build; `SIGNOFF_FLAGS=--record`), and the project's own checks with their bad cases |
| `make check-scan`, `make check-reset-x` | The project's scan shift and reset simulations of the final netlists |
| `make check-clocks`, `make check-hold`, `make check-flat` | The project's skew and insertion, hold-buffer area and flat timing checks |
| `make check-exceptions` | The project's own check that the crossings' hold exceptions cut only scan flops' functional inputs |
| `make check-epoch-drift`, `make check-tile-ports` | The epoch drift run and the bench of the tile's own ports, each with its bad case (`-bad`) |
| `make handoff`, `make check-handoff` | Hand-off views under `build/handoff/` and their retiming against the signed-off slacks |
| `make unit-sizes` | Flops and cells by unit, for the specification's size tables |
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
| `doc/integration.rst` | What the chip integrator provides and can rely on, and the hand-off views |
| `runs/table.rst` | Table of flow runs and records of the runs that decided something |

## Open items

`signoff/pending` is empty. What stays open:

- One clean `make signoff` (both levels from an empty `build/`, both
  sign-off runs with `--record`, every own check and bad case) has not run
  on the sixth pass, so neither level holds SIGNOFF PASS under the limits of
  the RTL freeze, and release 1.0 is not cut. A clean rebuild of the tile
  from commit 5705d95 matched the fifth pass's tile byte for byte.
- Margins of the sixth pass: +0.066 ns of slow setup on the bank reads, and
  `core_clk` reaching a north-bank read register 0.112 ns inside the 5.1 ns
  insertion limit (`runs/top_backend.rst`).
- The signed-off slacks rest on the cell Liberty that the sign-off command
  loads, an older revision than the PDK's; with the PDK's Liberty the same
  databases read +0.007 ns (top) and +0.021 ns (tile) of slow setup
  (`doc/integration.rst`, section 10).
- The epoch drift run holds the loops open and starts fixed, and the tile
  port bench runs on RTL only (`doc/verification.rst`, sections 4 and 5).
