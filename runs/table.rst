.. ===========================================================================
.. table.rst: placement runs of the tile and the top
.. ===========================================================================

==============
Placement runs
==============

Each run below went from synthesis through detailed placement of one
level. Timing is at the slow corner (1.08 V, 125 C) in the mode ``func``
with ideal clocks, 5% derates and the specification's uncertainty. Hold is
the slow corner's, before any hold repair. Overflow is the global placer's
at its last timing-driven pass, and no run was routed, so the DRC count is
open. Area is the placed standard-cell area without the macros.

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
   ======================  ===========  ========  =========  =========  ========  =====  ===========  ===========

The runs from "by module" on are recorded in the synthesis mapping record.
The trial top runs with "open" entries were judged by their worst slack
alone, on databases saved outside the flow. The last tile run is the one
that make builds from the committed files.

The RTL changed between the first two tile runs (12,139 flops, then
10,205), so their difference is not the adders' alone. Both top runs were
placed by wire length alone, and their utilization counts the tiles and
SRAMs as macros. The first top run used the tile views of the run with tie
cells, which are 31.7 um narrower than the current tile.
