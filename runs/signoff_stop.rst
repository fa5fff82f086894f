.. ===========================================================================
.. signoff_stop.rst: sign-off run stopped by a failed build
.. ===========================================================================

================================
Sign-off stops on a failed build
================================

``make signoff`` noted a failure of ``make tile`` and went on with the
tile's sign-off and the top's build. The databases, views and GDS that an
earlier run had left in ``build/`` then stood in for the tile that had
failed, so the sign-off command judged an old tile and the top was built
around it. The run still ended in a failure, but only after hours of work
on the wrong design. A failed top build went on to the top's sign-off and
the own checks in the same way.

The target now stops with a failure as soon as the tile's build fails, and
nothing after it signs off or reads the build folder. The tile's sign-off
then runs beside the top's build, and when the top's build fails the
target stops once the tile's sign-off has ended, before the supply check,
the top's sign-off and the own checks. The rest of the recipe is
unchanged, ``RELEASE=1`` included.

At first the tile's sign-off and the top's build ran under ``make -k -j2``,
with a mark file left by the top's build. In the release 1.2 run the top's
build never started while the tile's sign-off ran, although the job
server held a free slot, so both pairs of jobs now run as background and
foreground jobs of the recipe's shell, and the sign-off command runs
without ``MAKEFLAGS``, whose job server its own Verilator builds would
otherwise join.

The new target was run once in a scratch clone with an empty build folder,
with an ``error`` command added at the head of the tile's floorplan script.
Synthesis ran, the floorplan failed, and the target stopped after 1 min
46 s with exit status 2:

.. code-block:: text

   LEVEL=tile yosys -q -c flow/synth.tcl -l build/tile/1_synth.log > build/tile/1_synth.out 2>&1 || ...
   LEVEL=tile openroad -no_splash -exit flow/lib/floorplan.tcl > build/tile/2_floorplan.log 2>&1 || ...
   Error: floorplan.tcl, 29 floorplan stopped on purpose
   make[1]: *** [Makefile:62: build/tile/2_floorplan.odb] Error 1
   make signoff stopped: the tile build failed
   make: *** [Makefile:338: signoff] Error 1

The build folder then held only the tile's synthesis results and its
floorplan log. There was no ``build/signoff`` and no ``build/top``.

Both recipes were also compared in dry runs (``make -n signoff``) in the
same clone. A build was made to fail there by removing a script that one of
its stages needs, so that make found no rule for it. The tile's floorplan
script was removed for the tile, and ``flow/top/branches.tcl`` for the top.
The table below gives the sign-off steps that each dry run listed.

.. table:: Steps listed by make -n signoff

   ============  ==========================================  ==========================================
   Failed build  Old recipe                                  New recipe
   ============  ==========================================  ==========================================
   Tile          Both sign-offs, the top's build and the     None, stopped after the tile's build
                 own checks, exit status 2
   Top           Both sign-offs and the own checks, exit     Tile sign-off, stopped after the top's
                 status 2                                    build
   None          Both sign-offs and the own checks, exit     Both sign-offs and the own checks, exit
                 status 0                                    status 0
   ============  ==========================================  ==========================================

The sign-off command was not run, and no top was built. A failed top build
was seen only in the dry run, and ``RELEASE=1`` was not run.
