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

The routed top of the fifth release 1.2 build is shown above: the four
tiles in the corners, the two measurement queue SRAMs at the north end of
the center column and the four loop state banks at its south end, in
facing pairs, with the top's standard cells in grey between them.

## Status

Release 1.1 is the signed-off release. It gates the clock by register
group (132 gates over 9,052 of the tile's 10,643 flops, 52 gates over 3,167
of the top's, specification section 12), sizes the tree's leaf buffers to
their loads, and feeds the top's grid only at the ends of its straps.
`make release` in a clean checkout with an empty build built both levels to
GDS and gave SIGNOFF PASS at the tile and the top, first in a recorded run
and then under the release bars (`--release`), and every check of the
project's own passed with its bad case, the cycle-by-cycle comparison with
release 1.0 among them. The hand-off views were then built and retimed to
the signed-off slacks. `signoff/pending` is empty. The first invocation, at
commit 8b5c0fb, built the tile and was stopped when a separate build of the
top at that commit failed the clock check by 1 ps. The top's clock script
was corrected, and the last invocation ran at commit 144ba97, keeping the
tile's stages, whose inputs had not changed (`runs/release_1_1.rst`).

Release 1.2, the compact outline, is in progress on main and is not
signed off. The center column is sized from its content, its six SRAMs
stand one to a row in facing pairs, and the tiles are flattened to 2,123
by 1,334 um, which gives a die of 5,552 by 2,744 um (15.24 mm2, 2.02:1)
against 1.1's 19.51 mm2 (specification sections 7 and 10.3,
`runs/outline_1_2_trials.rst`). Main also carries six RTL mends since
release 1.1. E5 dumps that end after the E1 dump of their count join its
job, and a satellite's job window closes where its E5 channel-bands go
over to the next count, on the tile's `dmp_half` flag, in both modes and
for any integration length (specification 5.1). A tile's answer leaves out
the E5 dumps that carry the count of the E1 integration in progress, so
they wait for the job of their own count, and empties the second beat of
a band whose dump registers load under the read, so no answer joins two
integrations (interface 2.1). A register read that a
core reset meets returns the register's value or PSLVERR (interface 3). A
band outside a job is judged locked by its stored count (specification
5.5), and an E1 integration that an E1 reset lengthened stays half done
(specification 3.5). Each has a directed run (`make check-faults`).

The latest mend reads the tiles into an answer store in the top. A due
satellite is fetched from its tile at once, the four tiles in parallel, and
its fields wait in the satellite's entry until its job launches on the
9-cycle grid, so every job holds all three bands at any distance of the E5
ends from the E1 ends (specification 5.1, design review D8 and A1 to A5).
The tile is unchanged. The top synthesizes to 67,737 cells with 14,690
flops, against 47,142 and 7,070 before the store, its center column widens
from 1,268 to 1,774 um, and the die from 15.27 to 16.66 mm2 (limit 20.2).
It meets timing at placement (+0.001 ns slow setup, `runs/answer_store.rst`)
and after the tree (+0.050 ns slow setup, +0.048 ns fast hold, latest
`core_clk` sink 4.812 ns against 5.1). Its first global route overflowed
around the store, whose clock gating the tree stage adds, and lower layer
adjustments for the top cleared it (`runs/answer_store_route.rst`).
The locked bench passes
19 of 19 runs on this RTL, and the directed run `e5_phase_sweep` passes at
E5 distances of 51, 75, 95, 111 and 141 cycles with no dump or job
overrun. The top has not been laid out with the store yet, so the top's
figures below are of the RTL before it.

The sixth build of 1.2 (`runs/release_1_2_run6.rst`) took both levels
from synthesis to GDS with `make tile` and `make top`, with no hand step.
The RTL is that of the fifth build. Each level now places a protection
diode before global routing beside every macro input that no tie cell
holds, every gate that a level input drives and, at the top, every gate
that a tile output drives (specification 7): 320 diodes in the tile and
2,472 in the top. It is not a release run, and the runs under the release
bars were not made.

The tile gave SIGNOFF PASS in a recorded run (29 checks passed, its
figures written to `runs/signoff.csv`): slow setup +0.119 ns, fast hold
+0.063 ns, window power 51.59 mW, die 2,837,670 um2, and 26 of 30 and 16
of 20 mutants caught with the late E5 run as an extra bench. Its flop
skew is 0.415 ns and its insertion 2.259 ns at the slow corner (`make
check-clocks`).

The top gave SIGNOFF OPEN in a recorded run: 29 checks passed, DRC, LVS
(with the signed-off tile inside), electrical, clocks and IR drop among
them, and the dump-latency goal, listed in `signoff/pending`, is the only
open item. It reads +0.506 ns of slow setup, +0.068 ns of fast hold,
272.20 mW of window power for the block and 0.267% of IR drop, on a die
of 15,272,052 um2, with 28 of 30 and 16 of 20 mutants caught (27 of 30 by
the locked bench alone). The block's flat `core_clk` skew is 0.685 ns and
its latest flop 4.221 ns, flat timing reads +0.242 ns of slow setup and
+0.033 ns of fast hold, and the hold buffers take 0.26% of the tile,
0.46% of the top and 0.29% as placed.

The sign-off's antenna check runs `check_antennas` on the routed
database, which sees neither the metal and gates inside the tile and the
SRAMs nor the layer at which a diode joins a net, so `make
check-antennas` stands in for it: the kit's antenna deck, changed at run
time to count a diode or driver only from the metal that joins it, on
both levels' GDS. The tile's GDS has no gate over the limit. The top's has
4 gates against 122 nets in the fifth build: two of the hold buffer behind
`u_tile1`'s input `upd_code_freq[13]` at a ratio of 243 on Metal3, whose
diode joins the net only above Metal3, and two of one `sg13g2_mux2_1` at
200.5, against 200. This miss is listed in `signoff/pending`. The top now
finishes from an antenna round, `5_ant`, that streams its last ECO round
to GDS, reads it with that deck and gives each flagged gate's net a diode
(specification 7). On a copy of the sixth build's top it took the four
gates to none (`runs/antenna_round.rst`), but no make build of the top has
run through it yet.

The dump latency, counted from the last sample at the west pins as the
requirements count it, is 14 cycles for E1 and 13 for E5 against 12, and
is not met.

Release 1.0 is commit d6549df (`runs/release_1_0.rst`) and release 1.1 is
commit 144ba97 (`runs/release_1_1.rst`). To rebuild either, check out its
commit in a clean clone with an empty `build/` and run `make release`.

## Targets and results

The table below sets release 1.1 beside release 1.0, each from its own
release run, with the command or report named in the last column. Power is
over the tracking window of the workload run (109,000 to 126,000 ns) at the
typical corner; release 1.0's window figures come from its own build
(`runs/power_1_0_window.rst`).

| Target | Limit | Release 1.0 (d6549df) | Release 1.1 (144ba97) | Run |
|---|---|---|---|---|
| Dump latency, last sample at the west pins to east port | at most 12 cycles, constant | E1 14, E5 13, spread 0, not met | E1 14, E5 13, spread 0, not met | top sign-off, bench |
| E1 and E5 sample rate per tile | 3.0 and 2.0 cycles per sample | 3.0 and 2.0 | 3.0 and 2.0 | same |
| Cascaded fixes of 16 satellites | within 50,000 cycles | 16 of 16, 25,717 cycles | 16 of 16, 25,717 cycles | same, run `test=fixing` |
| Bench runs | all pass | top 12 of 12 (19 items); tile configuration 13 of 13 | same | top and tile sign-off |
| Gate-level runs | all pass | top 24 of 24 items, tile 20 of 20 | same | top and tile sign-off |
| Mutants caught, top configuration | 85%, control 70% | 27 of 30, 19 of 20 | 27 of 30, 16 of 20 | top sign-off |
| Mutants caught, tile configuration | 85%, control 70% | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | tile sign-off |
| Line and branch coverage | 90% each | top 98.8%, 98.2%; tile 99.6%, 98.8% | top 98.7%, 97.7%; tile 99.6%, 98.8% | top and tile sign-off |
| Power over the tracking window, tile | at most 73.2 mW (40% below 1.0) | 122.09 mW | 52.18 mW (-57%) | tile sign-off, power |
| Power over the tracking window, block | at most 356.5 mW | 594.26 mW | 272.70 mW (-54%) | top sign-off, power |
| Tile size | plan 80,000 cells (limit 160,000) | 79,114 logic cells, 10,627 flops | 72,759 cells by the size check (buffers and ties aside), 10,643 flops | tile sign-off, size |
| Top size | plan 50,000 cells (limit 100,000) | 49,080 logic cells, 6,868 flops | 42,921 cells by the size check, 6,871 flops | top sign-off, size |
| Die area | tile at most 2,960,000 um2, top 20,200,000 um2 | 2,951,348 and 20,156,133 um2 | 2,831,879 and 19,509,169 um2 | sign-off goals |
| Standard-cell area, tile and top | | 1,536,425 and 1,127,842 um2 | 1,455,998 and 1,037,378 um2 | sign-off, layout |
| Tile utilization | 52% | 52% at the floorplan, 54.8% placed, 58.6% final | 52% at the floorplan, 54.6% placed, 58.2% final | `make check-floorplan`, tile sign-off |
| Channels between tiles | at most 40 um | 37.8 um | 37.8 um | `make check-floorplan` |
| Outline | about 2:1, west to east | 6,750 x 2,986 um (2.26:1) | 6,668 x 2,926 um (2.28:1) | top floorplan |
| Setup, tile, func, slow | at least +0.1 ns in 1.1 | +0.190 ns | +0.251 ns (`scan_out`; register paths +0.382) | tile sign-off |
| Setup, top, func, slow | at least +0.1 ns in 1.1 | +0.148 ns | +0.580 ns | top sign-off |
| Hold, tile, slow, typical, fast | 0 | +0.121, +0.084, +0.058 ns | +0.236, +0.128, +0.064 ns | tile sign-off |
| Hold, top, slow, typical, fast | 0 | +0.113, +0.073, +0.050 ns | +0.221, +0.129, +0.072 ns | top sign-off |
| Shift, tile and top | 0 | setup +6.602, +6.091 ns; hold +0.071, +0.086 ns (fast) | setup +6.523, +6.099 ns; hold +0.070, +0.072 ns (fast) | sign-off |
| Flat timing across both levels | 0 | setup +0.021 ns (slow), hold +0.037 ns (fast) | setup +0.238 ns (slow), hold +0.038 ns (fast) | `make check-flat` |
| Skew and insertion in a tile | 0.6 ns, 2.7 ns | 0.234 ns, 1.950 ns (slow) | 0.563 ns, 2.382 ns (slow); 0.232 ns, 1.004 ns (fast) | `make check-clocks` |
| Skew and insertion across the block | 0.8 ns, 5.1 ns | `core_clk` 0.479 ns, latest 4.988 ns | `core_clk` 0.635 ns over 48,863 flops, latest 4.708 ns; `e5_clk` 4.407 ns, `e1_clk` 4.588 ns, `apb_pclk` 3.684 ns; `scan_clk` in shift 0.635 ns, latest 3.955 ns (slow) | `make check-clocks` |
| Top's own latest `core_clk` register | at most 4.988 ns in 1.1 | 4.988 ns | 4.708 ns (`u_loop_filter.base_partial_q[7]`) | `make check-clocks` |
| Tile port-register skew, slow | 0.5 ns | within 0.5 ns | 0.332 ns | tile sign-off, clocks |
| Hold-buffer area, tile | under 8% | 0.18%: 172 cells, 2,809 um2 | 0.31%: 278 cells, 4,540 um2 | `make check-hold` |
| Hold-buffer area, top | under 8% | 0.45%: 305 cells, 5,022 um2 | 0.75%: 473 cells, 7,729 um2 | `make check-hold` |
| Hold-buffer area as placed | under 8% | 0.22%: 993 cells, 16,257 um2 | 0.38%: 25,888 um2 of 6,861,370 um2 | `make check-hold` |
| Scan shift and reset simulations | pass | 16 chains of 3,085 to 3,087 flops, 4 tile chains, six runs each; no unknown control output | 16 chains of 3,089 to 3,091 flops, 4 tile chains of 2,660 and 2,661, six runs each; no unknown control output | `make check-scan`, `make check-reset-x` |
| Comparison with release 1.0 | every run matches | (not applicable) | 96 of 96 runs match; both bad cases rejected | `make check-compare` |
| Epoch drift run | prompt power held, integers kept | 100 epochs, power at least 0.702 of the mean | 100 epochs, power at least 0.702 of the mean (mean 1.002), integers kept | `make check-epoch-drift` |
| Tile port rules | pass, each check fails once | 4 runs pass, 14 of 14 bad cases caught | 4 runs pass, 14 of 14 bad cases caught | `make check-tile-ports` |
| Static IR drop, top, fed at the strap ends | 1.5% | 0.702% (4.0 um straps, fed only at the ends, rebuilt run) | 0.290% (VDD), 0.265% (VSS), 8.0 um straps | top sign-off, ir |
| Static IR drop, tile | 1.5% | 0.122% (VSS) | 0.042% (VSS) | tile sign-off, ir |
| DRC, LVS, antenna, grid | clean | both levels pass; the tiles and SRAMs as black boxes at the top | both levels pass, 0 markers; top LVS 12 of 12 with the tiles and SRAMs as black boxes | top and tile sign-off |
| Hand-off retiming | within 1 ps | 24 of 24 items within 0.082 ps; bad case rejected | 24 of 24 items within 0.344 ps; bad case rejected | `make check-handoff` |

The tile's mutants and coverage under the release bars leave out the tile
port bench, which the recorded run includes. With it the tile reads 100%
of the lines and 99.2% of the branches, and the same 26 of 30 and 16 of 20
mutants.

Hold-buffer area by cause (`make check-hold`, release 1.1 run), in um2.
Each hold buffer is charged to the worst hold path through it at the fast
corner; the specification gives each cause and its bound. Every hold
buffer is a 16.33 um2 delay cell, apart from one `sg13g2_buf_4` and one
`sg13g2_buf_8` in the top. Release 1.1's check had no cause of its own for
a clock gate's enable; the check now has one, and on release 1.1's build
it reads 0 cells at both levels.

| Cause | Tile | Top | As placed |
|---|---|---|---|
| Tile input ports (`cfg_`, `upd_`, `smp_`, `dmp_`, `pmt_`) | 2,956 | | 11,822 |
| SRAM inputs | 686 | 3,533 | 6,276 |
| Scan | 865 | 604 | 4,066 |
| APB inputs | | 800 | 800 |
| Sample inputs (`e1_`, `e5a_`, `e5b_`) | | 180 | 180 |
| Sample crossings to `core_clk` (E1, E5) | | 948 | 948 |
| Synchronizer outputs | | 16 | 16 |
| Clock-gate enables | 0 | 0 | 0 |
| Register to register | 33 | 1,649 | 1,780 |
| Total | 4,540 (0.31%, 278 cells) | 7,729 (0.75%, 473 cells) | 25,888 (0.38%) |

## Building

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan flops and placement of both levels under `build/` |
| `make check-floorplan` | The project's own check of the placed tile and top against the floorplan and scan targets |
| `make tile`, `make top` | Scan chains, clock tree, routing, ECO, fill, extraction, GDS, timing reports and the tile's views; the top also runs the antenna deck on its last ECO round and the antenna round `5_ant` (about an hour more) |
| `make signoff` | Both levels to GDS, `signoff run` on each (the tile's beside the top's build, the top's alone; `SIGNOFF_FLAGS=--record`), then the project's own checks with their bad cases; it stops when a level's build fails (`runs/signoff_stop.rst`) |
| `make release` | `make signoff` with each level recorded and then judged under the release bars, then `make handoff check-handoff check-handoff-bad` |
| `make check-scan`, `make check-reset-x` | The project's scan shift and reset simulations of the final netlists |
| `make check-clocks`, `make check-hold`, `make check-flat` | The project's skew and insertion, hold-buffer area and flat timing checks |
| `make check-exceptions` | The project's own check that the crossings' hold exceptions cut only scan flops' functional inputs |
| `make check-epoch-drift`, `make check-tile-ports` | The epoch drift run and the bench of the tile's own ports, each with its bad case (`-bad`) |
| `make check-faults` | Nine directed runs, each of one rule (late E5 dumps, the 1 ms job window, the E5 dumps at the window's close, the E5 phase sweep, the tile's answer, a read met by a core reset, the lock of a band outside a job, the E1 half flag across an E1 reset, job overruns); `make check-faults-bad` applies each run's patch and expects the run to fail |
| `make check-antennas` | The antenna deck on both levels' GDS, a diode counted only from the metal that joins it; `make check-antennas-bad` expects a gate under a Metal4 plate to fail and the same gate with a Metal1 diode to pass |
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

`signoff/pending` lists what release 1.2 misses. What stays open, or was
noticed and left:

- The tile's slow setup is bound by the scan-out lockup latches'
  `scan_out` paths, at +0.161 ns in the fourth 1.2 build (release 1.1: +0.251 ns,
  `runs/tile_gating.rst`). Its flop skew is 0.351 ns against 0.6.
- Release 1.1's tile strings `scan_en` through up to 75 `sg13g2_buf_1`
  cells (49.1 ns in the tile against the 40 ns scan period), and both
  modes hold it by case analysis, so the sign-off does not time it. The
  clock check now times it in shift, and the placement stage builds it as
  a tree by location (`runs/scan_enable_tree.rst`). The first release 1.2
  tile reaches its latest enable pin at 17.05 ns.
- The sign-off times with the cell Liberty of the flow platform, an older
  revision than the PDK's. With the PDK's the release 1.1 views read
  +0.225 ns (tile) and +0.398 ns (top) of slow setup and +0.036 and
  +0.061 ns of fast hold, still positive (`doc/integration.rst`,
  section 10).
- More than two sign-off runs at once exhaust the machine's 47 GB; a
  release-bar run was killed once beside a second build. The top's DRC
  decks alone held up to 38 GB at once in the first release 1.2 run, and
  with the own checks and two ECO trials beside them the kernel ended two
  of them.
- The top is not laid out with the answer store. The sixth build's top,
  its sign-off figures and its layout picture are of the RTL before it,
  and a sign-off of the top on the present RTL would fail its checks that
  compare the layout with the RTL. The store adds about 7,600 flops to
  the center column, which the floorplan sizes from the synthesized cells
  (die 16.66 mm2 at placement), so the top misses its own goal of
  15.5 mm2 (listed in `signoff/pending`). After the tree the latest
  `core_clk` sink is at 4.812 ns against 5.1 (design review A1). The
  route stage's global route overflows around the store with the layer
  adjustments of `flow/lib/layers.tcl`, and adjustments of 0.50, 0.40 and
  0.10 cleared it after 21 extra iterations. The top's adjustments are
  now those (`runs/answer_store_route.rst`).
  The project's floorplan check
  fails on the placed top: its outline rule allows the plan's 15.5 mm2,
  and its column density rule reads the sixth build's final database,
  which predates the wider column (both listed in `signoff/pending`).
- A trial of diodes held against the gates they protect, with a diode
  for each gate that an ECO round adds on an edge net, is on the branch
  `edge-diodes`. It was built through the tile's routing only, where the
  own antenna check found 6 gates at ratios of 200.0 to 200.9 that
  OpenROAD's cumulative check reads just under 200, and it has not been
  merged.
- The late E5 run counts in both configurations' mutant and coverage
  checks as an extra bench, which a run under the release bars leaves
  out. On the present RTL the top then catches 27 of 30 and 16 of 20 and
  meets the bars, but the tile catches 25 of 30 against its bar of 26. A
  release run would therefore fail the tile's mutant check. The tile's
  survivors change late sums that no run judges, or need a slot 3 E1
  band in 1 ms mode or on a rarely loaded code chip
  (`doc/verification.rst`, section 2). The directed runs that
  reach the answer rule read the design's hierarchy and cannot serve as
  extra benches, since the mutant check builds a flattened copy.
- `make check-antennas` fails on 4 gates of the top's GDS (listed in
  `signoff/pending`). The diode beside `u_tile1`'s hold buffer on
  `upd_code_freq[13]` was legalized where its route joins the net above
  Metal3. The top's antenna round `5_ant` mended these four on a copy of
  that build, and the top's next build runs through it. The sign-off's own
  antenna check passes both levels, since it does not see these nets.
- `flow/lib/eco_limits.tcl` and `flow/top/eco_last.tcl` repeat the same
  eight lines that read the ECO rounds' script.
- Antenna diodes added after the ECO's last report bring two fanout
  buffers to 9 loads in the flow's own report. The sign-off's electrical
  check passes them.
- The dump latency from the last sample at the west pins is 14 cycles
  for E1 and 13 for E5 against 12 (not met). Meeting it means capturing
  each sample in the core domain at the first core edge after its input
  budget, which for E5 puts the capture registers beside the west pins
  (design review row R4).
- The size check allows 1.5 times the `cells` limit.
- The epoch drift run holds the loops open and starts fixed, and the tile
  port bench runs on RTL only and is left out of a release run's mutants
  and coverage (`doc/verification.rst`, sections 4 and 5).
- Capture-mode test through the clock gates is not part of this release,
  and the SRAMs have no test access.
