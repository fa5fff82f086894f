# Braunite-TRK

Braunite-TRK is a Galileo E1/E5a/E5b tracking engine with cascaded carrier
ambiguity fixing, built as a hard block in IHP SG13G2 with a 122.76 MHz core
clock. Four placements of one channel tile (`trk_tile`, level `tile`) track
four satellites each on twelve channel-bands. The top partition (`trk_top`,
level `top`) holds the sample input, the time-shared discriminator and loop
filter pipeline with E1-to-E5 aiding, the extra-wide-lane, wide-lane and
narrow-lane combiner, a 512-record measurement queue and the APB3 slave. The
design holds ten SRAMs of the kit.

![Routed top: four tiles (blue), six SRAMs (orange), center column (grey standard cells)](runs/top_plan.png)

The routed top of release 1.1 on main is shown above: the four tiles in the corners,
the four loop state banks and the two measurement queue SRAMs at the north
and south edges of the center column, and the top's standard cells in grey
between them.

## Status

Release 1.0 (commit d6549df) is the signed-off release; the rest of this
section and the targets below describe it. To rebuild it, check out that
commit in a clean clone with an empty `build/` and run `make release`.

Release 1.1 (clock gating and the grid fed from its edges) is on main.
Both levels give SIGNOFF PASS in a recorded run (`make signoff
SIGNOFF_FLAGS=--record` at commit 97e35da, in a build that kept the
stages whose inputs had not changed), and `signoff/pending` is empty. The
release run from a clean checkout (`make release`, with the release bars
and the hand-off) has not been made for 1.1, so release 1.0 remains the
released design. The recorded run's own checks failed to build three
simulations on the gated RTL (scan shift, epoch drift, tile port bench);
they were fixed at commit bfaf09c and passed when run again on the same
build. Both levels were then judged under the release bars on that build
(`signoff run ... --release`): SIGNOFF PASS at the tile (30 checks) and
the top (31), each within its recorded figures. Its state:

| Item | State | Record |
|---|---|---|
| Tile RTL | 132 register group gates, 9,052 of 10,643 flops gated; gates of reset registers open during reset; locked bench passes | specification, section 12 |
| Top RTL | 52 gates over 3,167 flops, with the same reset rule; locked bench passes; top configuration's mutants 27 of 30 (control 16 of 20), with a slot origin check beside the locked bench | specification, section 12.2 |
| Comparison with 1.0 | `make check-compare` passes 96 of 96 runs from zeros, ones and random start states; `make check-compare-bad` rejects the accumulator and control reset cases as it should | `doc/verification.rst` |
| Tile layout | third build (ECO moves the scan-out lockup latches): SIGNOFF PASS, 29 checks, recorded | `runs/tile_gating.rst` |
| Top layout | gate trees and tile-pin chains, built with the third tile's views from its ECO stage: SIGNOFF PASS, 30 checks, recorded | `runs/top_gating.rst` |
| Grid feed | 8.0 um TopMetal2 straps, fed only at their west and east ends from feed points generated from the routed top | `doc/integration.rst`, section 8 |
| Power baseline | 1.0 over the tracking window: tile 122.1 mW, block 594.3 mW | `runs/power_1_0_window.rst` |
| Own checks | on the recorded build: scan shift (4 tile and 16 top chains, 6 runs each), reset, clocks, hold buffers, flat timing, floorplan, epoch drift, tile ports and the comparison pass, and every bad case is rejected | this section, table below |
| Hand-off | `make handoff` on the recorded build; `make check-handoff` retimes all 24 mode and corner items within 0.344 ps of the sign-off, and its bad case is rejected | `doc/integration.rst`, section 9 |

The table below sets the recorded figures of release 1.1 beside release
1.0's. Power is over
the tracking window of the workload run (109,000 to 126,000 ns) at the
typical corner; 1.0's window figures come from its own build.

| Figure | Target | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Tile power | at most 73.2 mW (40% below 1.0) | 122.09 mW | 52.18 mW (-57%) | tile sign-off, power |
| Tile clock tree and gates | | 55.94 mW | 20.60 mW | same |
| Tile flops and latches | | 54.97 mW | 20.34 mW | same |
| Block power (top with four tiles) | at most 356.5 mW | 594.26 mW | 272.86 mW (-54%) | top sign-off, power |
| Top's own clock tree, flops, logic, SRAMs | | 47.94, 35.23, 12.65, 10.06 mW | 20.51, 22.15, 11.41, 10.06 mW | same |
| Slow setup, tile and top | 0 | +0.190, +0.148 ns | +0.251, +0.673 ns | sign-off, slack |
| Fast hold, tile and top | 0 | +0.058, +0.050 ns | +0.064, +0.073 ns | sign-off, slack |
| Flat timing, slow setup and fast hold | 0 | +0.021, +0.037 ns | +0.238, +0.038 ns | `make check-flat` |
| Tile skew and insertion, slow | 0.6 ns, 2.7 ns | 0.234, 1.950 ns | 0.563, 2.382 ns | `make check-clocks` |
| Block `core_clk` skew, slow | 0.8 ns | 0.479 ns | 0.770 ns | `make check-clocks` |
| Top's own latest `core_clk` register, slow | at most 4.988 ns | 4.988 ns | 4.907 ns | `make check-clocks` |
| Tile port-register skew, slow | 0.5 ns | within 0.5 ns | 0.332 ns | tile sign-off, clocks |
| Hold buffers, tile, top, as placed | under 8% | 0.18%, 0.45%, 0.22% | 0.31%, 0.78%, 0.38% | `make check-hold` |
| Static drop of the top, fed at the strap ends | 1.5% | 0.702% (4.0 um straps) | 0.282% | top sign-off, ir |
| Die area, tile and top | 2.96, 20.2 mm2 | 2.951, 20.156 mm2 | 2.832, 19.509 mm2 | sign-off goals |
| Mutants, tile and top (all, control) | 85%, 70% | 26/30, 16/20; 27/30, 19/20 | 26/30, 16/20; 27/30, 16/20 | sign-off, mutants |

Release 1.0 is signed off. In a clean checkout with an empty build,
`make release` built both levels to GDS and gave SIGNOFF PASS at the tile
and the top, first in a recorded run and then under the release bars
(`--release`), and every check of the project's own passed with its bad
case. Two earlier invocations on that build stopped (the sign-off refuses
`--record` with `--release`, and one run ran out of memory beside a second
build), and `make release` kept the stages that they had built. `make handoff`
then built the views of both levels on the same build, and `make
check-handoff` retimed them to the signed-off slacks. `signoff/pending` is
empty. The figures below come from that run, made at commit 2ab2050 on a
build begun at d313b9c with the same design inputs (`runs/release_1_0.rst`);
the documents were brought up to date afterwards.

## Targets and results

The figures below come from the release run (`runs/release_1_0.rst`), with
the command or report named in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dump latency, last sample to east port | at most 12 cycles, constant | 11 cycles, spread 0 | top sign-off, bench |
| E1 and E5 sample rate per tile | 3.0 and 2.0 cycles per sample | 3.0 and 2.0 | same |
| Cascaded fixes of 16 satellites | within 50,000 cycles | 16 of 16 with the known integers, 25,717 cycles | same, run `test=fixing` |
| Bench runs | all pass | top 12 of 12 (19 items); tile configuration 13 of 13 | top and tile sign-off |
| Gate-level runs | all pass | top 24 of 24 items, tile 20 of 20, synthesized and final netlists | top and tile sign-off |
| Mutants caught, top configuration | 85%, control 70% | 27 of 30, 19 of 20 | top sign-off |
| Mutants caught, tile configuration | 85%, control 70% | 26 of 30, 16 of 20 (28 of 30 with the tile port bench) | tile sign-off, release (recorded) |
| Line and branch coverage | 90% each | top 98.8%, 98.2%; tile 99.6%, 98.8% | top and tile sign-off |
| Tile size | plan 80,000 cells (limit 160,000) | 79,114 logic cells, 10,627 flops | tile sign-off, size |
| Top size | plan 50,000 cells (limit 100,000) | 49,080 logic cells, 6,868 flops; 365,536 as placed | top sign-off, size and levels |
| Die area | tile at most 2,960,000 um2, top 20,200,000 um2 | 2,951,348 and 20,156,133 um2 | sign-off goals |
| Tile utilization | 52% | 52% at the floorplan, 54.8% placed, 58.6% final | `make check-floorplan`, tile sign-off |
| Channels between tiles | at most 40 um | 37.8 um | `make check-floorplan` |
| Outline | about 2:1, west to east | 6,750 x 2,986 um (2.26:1) | top floorplan |
| Setup and hold, tile | 0, both modes | func setup +0.190 (slow), +0.396, +0.443 ns; hold +0.121, +0.084, +0.058 ns; shift setup +6.602, hold +0.071 ns (fast) | tile sign-off |
| Setup and hold, top | 0, both modes | func setup +0.148 (slow), +0.978, +1.149 ns; hold +0.113, +0.073, +0.050 ns; shift setup +6.091, hold +0.086 ns (fast) | top sign-off |
| Flat timing across both levels | 0 | func setup +0.021 (slow), +0.914, +1.116 ns; hold +0.095, +0.059, +0.037 ns; shift setup +5.619, hold +0.134, +0.119, +0.058 ns | `make check-flat` |
| Skew and insertion in a tile | 0.6 ns, 2.7 ns | 0.234 ns, 1.950 ns (slow); 0.114 ns, 0.859 ns (fast) | `make check-clocks` |
| Skew and insertion across the block, from the ports | 0.8 ns, 5.1 ns | `core_clk` 0.479 ns over 48,796 flops, tiles included, latest 4.988 ns; `e5_clk` 4.792 ns, `e1_clk` 4.827 ns, `apb_pclk` 4.111 ns; `scan_clk` in shift 0.479 ns, latest 4.016 ns (slow) | `make check-clocks` |
| Hold-buffer area, tile | under 8% | 0.18%: 172 cells, 2,809 um2 | `make check-hold` |
| Hold-buffer area, top | under 8% | 0.45%: 305 cells, 5,022 um2 | `make check-hold` |
| Hold-buffer area as placed | under 8% | 0.22%: 993 cells, 16,257 um2 of 7,273,541 um2 | `make check-hold` |
| Scan shift and reset simulations | pass | 16 top chains of 3,085 to 3,087 flops through the tiles, 4 tile chains, six runs each; no unknown control output after reset at either level | `make check-scan`, `make check-reset-x` |
| Epoch drift run | prompt power held, integers kept | 100 epochs, 100 sample-boundary crossings, 396 secondary sign changes, power at least 0.702 of the mean, integers unchanged | `make check-epoch-drift` |
| Tile port rules | pass, each check fails once | 4 runs pass, 14 of 14 bad cases caught | `make check-tile-ports` |
| Static IR drop | 1.5% a level, 3% in all | top 0.048%, tile 0.122% (VSS) | top and tile sign-off |
| DRC, LVS, antenna, grid | clean | both levels pass; top DRC 0 markers and LVS 12 of 12, the tiles and SRAMs as black boxes | top and tile sign-off |
| Hand-off retiming | within 1 ps | 24 of 24 mode and corner items within 0.082 ps; bad case rejected | `make check-handoff` |

Hold-buffer area by cause (`make check-hold`, release run), in um2. In the
tile every hold buffer is a 16.33 um2 delay cell; in the top 293 are, and
12 are plain buffers (`sg13g2_buf_4`, `sg13g2_buf_8`). Each is charged to
the worst hold path through it at the fast corner; the specification gives
each cause and its bound.

| Cause | Tile | Top | As placed |
|---|---|---|---|
| Tile input ports (`upd_`, `smp_`, `cfg_`, `dmp_`) | 2,646 | | 10,581 |
| SRAM inputs | 49 | 2,067 | 2,263 |
| Scan | 114 | 816 | 1,274 |
| APB inputs | | 800 | 800 |
| Sample inputs (`e1_`, `e5a_`) | | 82 | 82 |
| Sample crossings to `core_clk` (E5, E1) | | 948 | 948 |
| Tile boundary | | 16 | 16 |
| Synchronizer outputs | | 16 | 16 |
| Register to register | | 278 | 278 |
| Total | 2,809 (0.18%) | 5,022 (0.45%) | 16,257 (0.22%) |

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
| `make release` | `make signoff` with each level recorded and then judged under the release bars, then `make handoff check-handoff check-handoff-bad` |
| `make check-scan`, `make check-reset-x` | The project's scan shift and reset simulations of the final netlists |
| `make check-clocks`, `make check-hold`, `make check-flat` | The project's skew and insertion, hold-buffer area and flat timing checks |
| `make check-exceptions` | The project's own check that the crossings' hold exceptions cut only scan flops' functional inputs |
| `make check-epoch-drift`, `make check-tile-ports` | The epoch drift run and the bench of the tile's own ports, each with its bad case (`-bad`) |
| `make handoff`, `make check-handoff` | Hand-off views under `build/handoff/` and their retiming against the signed-off slacks |
| `make unit-sizes` | Flops and cells by unit, for the specification's size tables |
| `make images` | Layout pictures under `runs/`, the labelled top (`runs/top_plan.png`) among them |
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

`signoff/pending` is empty. What stays open, or was noticed and left:

- Release 1.1 has not been made from a clean checkout (`make release`);
  its figures above come from the recorded run and the release-bar runs
  on the working build.
- Release 1.1's clock margins are thin: block `core_clk` skew 0.770 ns
  against 0.8, tile skew 0.563 ns against 0.6, and a gated register of the
  ambiguity fixer (`lane_old`) 0.193 ns inside the 5.1 ns insertion limit
  (`runs/top_gating.rst`, section 4).
- The tile's placement strings `scan_en` through up to 75 `sg13g2_buf_1`
  cells; both modes hold it by case analysis, so it is not timed.
- The integration notes (`doc/integration.rst`) still give release 1.0's
  figures, apart from the grid feed of section 8.
- Margins of release 1.0. The top's slow setup is +0.148 ns by the sign-off's timing and
  +0.066 ns by the flow's, on the loop state bank reads, and `core_clk`
  reaches a north-bank read register 0.112 ns inside the 5.1 ns insertion
  limit (`runs/top_backend.rst`, sixth pass).
- The sign-off times with the cell Liberty of the flow platform, an older
  revision than the PDK's. With the PDK's the same databases read +0.021 ns
  (tile) and +0.066 ns (top) of slow setup, still positive
  (`doc/integration.rst`, section 10).
- The IR-drop check feeds the TopMetal2 supply straps at their west and
  east ends only, from feed points that `make supply-sources` writes from
  the routed top into `signoff/top_sources.toml`. The 8.0 um straps drop
  0.433% on release 1.0's design and 0.282% on the recorded 1.1 top.
- The size check allows 1.5 times the `cells` limit.
- The epoch drift run holds the loops open and starts fixed, and the tile
  port bench runs on RTL only and is left out of a release run's mutants
  and coverage (`doc/verification.rst`, sections 4 and 5).
