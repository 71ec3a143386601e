W11: the abstract with the process monitor's corner open
========================================================

The abstract of W10 obstructed M1 to M7 over the whole outline, the
keep-out included, and added obstructions on V1 to V5 over the keep-out
itself. A top-level placer reading it could not put the process monitor in
the south-east corner, and a router could not reach the monitor's pins
there. The views stage now writes the corner open below M6, and its check,
with the project's ``check-views``, requires that. Run W11 rebuilt the
layout and wrote the views again.

What was run
------------

On an empty ``build/`` (the machine's cache was empty), from the committed
files of f63e2fa with the changed views stage: ``make gds`` at four threads
(eight in the routing stages), ``make views``, ``make views-commit``,
``make signoff-record`` and every own check of ``make signoff`` with its bad
case.

=================== ========== ============
stage               time       peak memory
=================== ========== ============
synthesis           70 s       0.5 GB
placement           444 s      1.7 GB
clock tree          610 s      2.1 GB
global route        442 s      2.8 GB
detailed route      3,436 s    13.2 GB
ECO, both modes     307 s      2.5 GB
final               143 s      2.8 GB
flow in all         99 min     13.2 GB
views               11.5 min   1.6 GB
=================== ========== ============

The layout is W10's
-------------------

Setup at global route was +11.4 ps at SS, as in W10. The views that depend
on the layout came out byte for byte as W10's: the three timing models, both
modes' constraints and the scan file equal the committed ones, and
``views/manifest.txt``, which holds the size and SHA-256 of the final
netlist, the GDS and the SPEF (without its date line), is unchanged. Only
the abstract differs.

The abstract
------------

The obstruction section, W10 against W11 (the implant layers LVTP to SLVTP
and M2 to M4 are written as LVTN and M1 are):

.. code-block:: text

   W10                                      W11
     OBS                                      OBS
                                                LAYER OVERLAP ;
                                                 RECT  0.000 0.000 191.432 181.980 ;
                                                 RECT  191.432 25.000 216.432 181.980 ;
       LAYER LVTN ;                             LAYER LVTN ;
        RECT  0 0 216.432 181.98 ;               RECT  0.000 0.000 191.432 181.980 ;
                                                 RECT  191.432 25.000 216.432 181.980 ;
       LAYER M1 ;                               LAYER M1 ;
        RECT  0 0 216.432 181.98 ;               RECT  0.000 0.000 191.432 181.980 ;
                                                 RECT  191.432 25.000 216.432 181.980 ;
       LAYER M5 ;                               LAYER M5 ;
        RECT  0 0 216.432 181.98 ;               RECT  0.000 0.000 191.432 181.980 ;
                                                 RECT  191.432 25.000 216.432 181.980 ;
       LAYER M6 ;                               LAYER M6 ;
        RECT  0 0 216.432 181.98 ;               RECT  0 0 216.432 181.98 ;
       LAYER M7 ;                               LAYER M7 ;
        RECT  0 0 216.432 181.98 ;               RECT  0 0 216.432 181.98 ;
       LAYER V1 ;
        RECT  191.432 0.000 216.432 25.000 ;
       (V2 to V5 the same)
     END                                      END

The final database holds no instance in the corner, and over it 4 M6 and 2
M7 wires of VDD, 4 M6 and 3 M7 wires of VSS, and the vias between them; so
M6 and M7 stay obstructed there. The kit's technology LEF holds its OVERLAP
layer only as a comment, and the derived seven-metal stack keeps the kit's
lines, so the views stage makes an OVERLAP layer in memory to read the
abstract back. OpenROAD reading the abstract without one warns
``ODB-0176 undefined layer (OVERLAP)`` and drops the outline.

The checks fail on the old form
-------------------------------

``scripts/check_views.py`` on the abstract of 67ee745, the one that W10
wrote, fails with eleven items:

.. code-block:: text

   FAIL delta_scheduler.lef:keepout_M1 1 obstructions reach into the keep-out 191.432 0.000 216.432 25.000, first 0.000 0.000 216.432 181.980
   ... (M2 to M5 the same)
   FAIL delta_scheduler.lef:keepout_V1 1 obstructions reach into the keep-out 191.432 0.000 216.432 25.000, first 191.432 0.000 216.432 25.000
   ... (V2 to V5 the same)
   FAIL delta_scheduler.lef:outline OVERLAP shapes cover 0.0 of the 38761.3 um2 outside the keep-out and 0.0 um2 inside it
   check_views FAIL: RTL top with 41 ports against delta_scheduler.lef and 3 Liberty files

``make check-views-bad`` rebuilds that abstract from the committed one
(``closed_corner``); the rebuilt file equals 67ee745's byte for byte, and
the check fails on it with the same eleven items.

The views stage's own check was run once from a copy of
``flow/views.tcl`` that writes every obstruction over the whole outline and
no OVERLAP, on this run's power grid database in place of the final one. It
stopped with nine faults:

.. code-block:: text

   obstruction on OVERLAP leaves 0 0 191432 181980 open, outside the keep-out
   obstruction on OVERLAP leaves 191432 25000 216432 181980 open, outside the keep-out
   obstruction on LVTN at 0 0 216432 181980 reaches into the keep-out
   obstruction on LVTP at 0 0 216432 181980 reaches into the keep-out
   obstruction on M1 at 0 0 216432 181980 reaches into the keep-out
   ... (M2 to M5 the same)
   views layout: 9 faults

Sign-off
--------

``make signoff-record`` said ``SIGNOFF PASS delta_scheduler: 30 passed; not
applicable: frozen, antenna, levels, record``, with ``lock`` and ``rebuilt``
(8 of 8 views) passing, in 1,000 s. Its 29 figures equal W10's, so
``runs/signoff.csv`` is unchanged: setup +41.9 ps and hold +15.2 ps, 83.632
mW, 10,991.6 um2 of cells, 732,024 um of wire, 66,741 cells at synthesis, and
the bench's 2.954 and 2.655 a cycle (2.917 and 2.056 at small bases, 69.4
issues a base). ``mutants`` kept W10's two survivors, 10 and 102.

Every own check of ``make signoff`` then passed, and each bad case failed as
expected: ``check-stack``, ``check-gds-layers``, ``check-targets`` (65,604
placed), ``check-chains`` (8 chains of 1,648 to 1,649 flops),
``check-floorplan-bad``, ``scan-shift``, ``reset-check``, ``check-views``,
``check-views-bad`` with its new ``closed_corner`` case, and the random sweep
of 300 seeds.
