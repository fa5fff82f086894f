.. ===========================================================================
.. table.rst: flow runs of the tile and the top
.. ===========================================================================

=========
Flow runs
=========

Each run below went from synthesis to the stage named. Timing is at the
slow corner (1.08 V, 125 C) in the mode ``func`` with 5% derates and the
specification's uncertainty, with ideal clocks up to placement and the
built tree after it. Hold is the slow corner's before the tree and the
fast corner's after it. Overflow is the global placer's at its last pass
for placement runs and the global router's for routed runs. Area is the
standard-cell area without the macros.

.. table:: Runs

   ======================  ===========  ========  =========  =========  ========  =====  ===========  ===========
   Run                     Stage        WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)   Utilization
   ======================  ===========  ========  =========  =========  ========  =====  ===========  ===========
   tile, first             3_place      -2.024    -1,442.2   -0.536     0.19      open   1,477,119    55.2%
   tile, prefix adders     3_place      -0.965    -392.5     -0.618     0.19      open   1,291,758    55.2%
   tile, ABC target        3_place      -2.119    -1,014.2   -0.606     0.19      open   1,289,725    55.1%
   tile, tie cells         3_place      -1.666    -813.9     -0.596     0.19      open   1,355,937    57.7%
   tile, ties in outline   3_place      -1.764    -803.6     -0.612     0.19      open   1,358,753    55.7%
   top, first              3_place      -12.495   -11,789.4  -0.411     0.10      open   836,662      66.8%
   top, test_mode free     3_place      -13.486   -13,621.4  -0.410     0.10      open   855,765      67.0%
   tile, by module         3_place      -1.169    -127.6     -0.597     0.19      open   1,369,447    55.6%
   tile, -noabc, repair    3_place      0.006     0.0        -0.585     0.19      open   1,393,258    54.9%
   top, by module          3_place      -11.000   -4,358.5   open       open      open   open         67%  
   top, 0.75 ns, sizing    3_place      -1.409    -414.6     open       0.08      open   open         open
   top, stock repair       3_place      stopped   stopped    stopped    open      open   open         open
   top, early buffering    3_place      -0.639    -12.5      -0.602     0.10      open   1,027,386    68.1%
   top, SRAM lead timed    3_place      -0.113    -0.2       +0.091     0.10      open   1,021,567    68.1%
   tile, routed            6_final      -1.194    -9.6       +0.029     0         0      1,502,082    open
   tile, ECO, extracted    6_final      -1.021    -69.4      +0.031     0         0      open         open
   tile, read registered   3_place      0.491     0.0        open       0.19      open   1,426,315    54.8%
   tile, ECO estimates     6_final      0.021     0.0        +0.044     0         0      open         open
   top, make-built         3_place      0.002     0.0        +0.119     0.10      open   1,020,990    68.2%
   top, first full pass    6_final      -0.120    -0.5       +0.031     0         0      open         open
   top, tile pin chains    6_final      -0.070    -0.6       +0.035     0         0      open         open
   top, grid over tiles    6_final      -0.070    -0.5       +0.035     0         0      open         open
   top, fourth pass        6_final      +0.029    0.0        +0.031     0         0      1,129,390    open
   top, registers kept     6_final      -0.046    -0.0       +0.045     0         0      open         open
   top, weak gates         6_final      +0.007    0.0        +0.045     0         0      1,140,136    open
   top, sixth pass, trial  6_final      +0.066    0.0        +0.037     0         0      open         open
   tile, release 1.0       6_final      +0.021    0.0        +0.044     0         0      1,536,425    open
   top, release 1.0        6_final      +0.066    0.0        +0.037     0         0      1,127,842    open
   tile, gated, first      6_final      -0.201    -0.9       +0.032     0         0      1,445,324    open
   tile, gated, second     6_final      +0.196    0.0        +0.036     0         0      1,455,962    open
   top, gated              6_final      +0.573    0.0        -0.019     0         0      1,034,219    open
   tile, gated, third      6_final      +0.225    0.0        +0.036     0         0      1,456,000    open
   top, gated, recorded    6_final      +0.574    0.0        +0.060     0         0      1,035,705    open
   top, clean, old pads    6_final      +0.463    0.0        +0.019     0         0      open         open
   tile, release 1.1       6_final      +0.225    0.0        +0.036     0         0      1,455,998    open
   top, release 1.1        6_final      +0.398    0.0        +0.061     0         0      1,037,378    open
   tile, floorplan error   1_synth      open      open       open       open      open   open         open
   tile, enable tree       3_place      +0.016    0.0        -0.595     open      open   1,352,595    54.5%
   top, enable tree        3_place      +0.022    0.0        +0.049     0.10      open   948,840      67.7%
   tile, flattened, first  6_final      +0.178    0.0        +0.033     0         0      open         open
   tile, 1.2 run 1         6_final      +0.151    0.0        +0.038     0         0      1,446,993    open
   top, 1.2 run 1          6_final      -0.248    -1.3       +0.060     0         0      open         open
   tile, 1.2 build 2       6_final      +0.165    0.0        +0.030     0         0      1,442,020    open
   top, 1.2 build 2        6_final      -0.209    -0.6       +0.060     0         0      1,016,792    open
   tile, 1.2 build 3       6_final      +0.168    0.0        +0.030     0         0      1,442,005    open
   top, 1.2 build 3        6_final      +0.414    0.0        +0.048     0         0      1,007,888    open
   tile, 1.2 build 4       6_final      +0.119    0.0        +0.031     0         0      1,441,846    open
   top, 1.2 build 4        6_final      +0.407    0.0        +0.049     0         0      999,675      open
   tile, 1.2 build 5, a    6_final      -0.180    -0.2       +0.032     0         0      open         open
   tile, 1.2 build 5       6_final      +0.071    0.0        +0.032     0         0      1,455,771    open
   top, 1.2 build 5, a     6_final      -0.485    -0.8       +0.051     0         0      open         open
   top, 1.2 build 5        6_final      +0.385    0.0        +0.051     0         0      1,002,349    open
   tile, 1.2 build 6       6_final      +0.059    0.0        +0.031     0         0      1,456,789    open
   top, 1.2 build 6        6_final      +0.404    0.0        +0.050     0         0      1,014,805    open
   top, answer store       3_place      +0.001    0.0        +0.049     0.10      open   1,642,117    83.7%
   top, store, tree        5_cts        +0.050    0.0        +0.048     10,700    open   open         open
   top, store, adjusted    5_grt        -3.508    -169.7     +0.006     0         open   open         open
   top, store, routed      5_route      -1.853    -123.2     -0.185     0         0      open         open
   ======================  ===========  ========  =========  =========  ========  =====  ===========  ===========

The runs from "by module" on are recorded in the synthesis mapping record.
The trial top runs with "open" entries were judged by their worst slack
alone, on databases saved outside the flow. The release 1.0 rows come from
one ``make release`` on an empty build (release 1.0 sign-off run); they are
the databases that make builds from the committed files, and both levels
hold SIGNOFF PASS there.

The RTL changed between the first two tile runs (12,139 flops, then
10,205), so their difference is not the adders' alone. Both top runs were
placed by wire length alone, and their utilization counts the tiles and
SRAMs as macros. The first top run used the tile views of the run with tie
cells, which are 31.7 um narrower than the current tile.

The top runs from "stock repair" on used the committed scripts, each in a
folder of its own, with the views of the routed tile before its ECO
(``runs/top_prebuffer.rst``). The last of them is the placement that the
committed flow gives. The routed tile runs are recorded in
``runs/tile_backend.rst``. Their DRC count is the router's, and their
utilization is left open because fill cells occupy every free site.

The fourth top pass was rebuilt from its placement with the scan and
constraint corrections and the ECO's second padding of the branches, and
the fifth from its synthesis with every register kept, first with the
earlier ECO and then with the weak-gate buffers (``runs/top_backend.rst``).
The area of the fourth pass is the standard-cell area that the hold-buffer
check counts. The sixth pass, with rows in the tile channels and the window
read registers anchored beside their banks, ran from the floorplan in a
folder of its own with the committed scripts of commit 5705d95 and the
routed tile. The release 1.0 run rebuilt it from an empty build with the
same result, and signed it off (``runs/release_1_0.rst``).

The gated rows are the flow's timing at 6_final with the kit's cell
Liberty, and their areas the sign-off's cell area. The second gated tile
and the gated top were built in the shared build and signed off without
``--record`` (``runs/tile_gating.rst``, ``runs/top_gating.rst``). The third
tile ran the ECO rounds again on the second tile's routed database, and the
recorded top ran from its ECO stage on its earlier routed database with the
third tile's views. ``make signoff SIGNOFF_FLAGS=--record`` signed both
off in the same build.

The clean top with the old pad rounds was built by ``make top`` at commit
8b5c0fb in a separate build with a copy of the recorded tile, and failed
the clock check by 1 ps (``runs/release_1_1.rst``, section 2). The release
1.1 rows come from one ``make release`` on an empty build, whose top was
rebuilt from its clock tree at commit 144ba97; both levels hold SIGNOFF
PASS there, and the tile is the third gated tile byte for byte.

The floorplan error run was ``make signoff`` on an empty build in a scratch
clone, with the tile's floorplan script made to fail. It stopped after the
tile's synthesis and ran no sign-off (run record "Sign-off stops on a
failed build").

The enable tree rows were placed with four threads in a build of their
own from the scripts of commit 491fe5f, the top with release 1.1's tile
views (``runs/scan_enable_tree.rst``). The tile's overflow is open because its
placement log was overwritten by a stopped rerun.

The first flattened tile was built by ``make tile`` in a shared build from
the outline commits (``runs/outline_1_2_trials.rst``), and failed the clock
check's scan enable line at 44.19 ns (``runs/scan_enable_tree.rst``). The
1.2 run 1 rows come from the first release run of release 1.2
(``runs/release_1_2_run1.rst``), whose sign-offs failed at both levels; the
tile's area is the sign-off's cell area.

The 1.2 build 2 rows come from the second build of release 1.2
(``runs/release_1_2_run2.rst``), with the RTL fault mends and the top's band
branches; the areas are those of the hold check's standard cells.

The 1.2 build 3 rows come from the third build of release 1.2
(``runs/release_1_2_run3.rst``), with the bank SRAMs' own clock buffers,
the ECO that keeps extracted parasitics through repair and a last ECO
round at each level; the areas are those of the hold check's standard
cells.

The 1.2 build 4 rows come from the fourth build of release 1.2
(``runs/release_1_2_run4.rst``), with the job window closed on the tile's
``dmp_half`` flag, both levels built by ``make`` from synthesis; the areas
are those of the hold check's standard cells.

The 1.2 build 5 rows come from the fifth build of release 1.2
(``runs/release_1_2_run5.rst``), with the tile's answer mend. The rows
marked "a" are the first pass of each level, before its last ECO round
was changed; the areas are those of the hold check's standard cells.

The 1.2 build 6 rows come from the sixth build of release 1.2
(``runs/release_1_2_run6.rst``), with diodes at the macro edges, both
levels built by ``make`` from synthesis in one pass.

The row ``top, store, tree`` is the tree stage of the top with the answer
store (``runs/answer_store_route.rst``). Its overflow is that of a global
route of the tree database stopped after three extra iterations, since
the route stage's own global route had not ended. The row ``top, store,
adjusted`` is the route stage's repair on global routes with the top's own
layer adjustments.
