Release 1.1
===========

Release 1.1 is commit 63f19f8: stepping A as released in 1.0 (run
9_route), and stepping B as an ECO that keeps the base's wires on every net
it did not change (run 9_stepping_b, attempt p).

The release run
---------------

On a clean checkout of commit 63f19f8, with the locked targets beside it,
and with the build folder of run 9 and attempt p (see below):

.. code-block:: text

   $ make -j2 signoff THREADS=8
   signoff cfc: SIGNOFF PASS cfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff cfc_b: SIGNOFF PASS cfc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: cfc and cfc_b signed off
   (3,256 s)

   $ make release
   build/signoff_release_a.log: SIGNOFF PASS cfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff_release_b.log: SIGNOFF PASS cfc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (2,051 s)

The two commands ran one after the other, with nothing else running
beside them except a CI trial of the release commit (passed) during the
first. Both sign-offs of ``make -j2 signoff`` compared their figures with runs/signoff.csv (record passed;
cfc_b's rows are attempt p's, written by ``signoff run signoff/cfc_b.toml
--record`` before the release commit) and found signoff/pending empty. The
own checks of ``make signoff`` all passed: for cfc the scan flush (12 of 12
chains), the four-state check (903 samples, 0 unknown), the floorplan check,
the reports and the views with their check; for cfc_b the ECO check
(registers and macros unchanged, 148 cells added and 5 moved, hold buffers
6.03% of the cell area, 789 of 789 clock nets' shapes and vias as in the
base), the views with their check, the scan flush (12 of 12 chains), the
reports and the ECO's report. The ECO's report, as ``make eco-report``
printed it in that run:

.. code-block:: text

   ECO report of build/cfc_b against build/cfc
   sign-off verdict of stepping B: PASS
   figure                             limit (judged by)                         before                               after
   added or moved cells               at most 3% (sign-off goal)                -                                    153 of 45585 (0.34%)
   hold buffers                       under 8% of cell area (eco_budget)        5130 buffers                         5139 buffers, 6.03% of cell area, 9 added by the ECO (PASS)
   setup at SS, func                  at least 0 (sign-off)                     +14.6 ps                             +10.4 ps
   setup at SS, shift                 at least 0 (sign-off)                     +393.5 ps                            +393.5 ps
   hold at FF, 10 ps uncertainty      at least 0 (sign-off)                     +2.8 ps (flow's timing of the base)  +3.7 ps func, +3.7 ps shift
   data pins over 100 ps at SS        none (sign-off electrical)                677, worst 127.4 ps                  0, worst - ps (electrical: pass)
   logic equivalent to the RTL        equivalent (sign-off equiv)               -                                    pass
   frozen items                       unchanged (sign-off frozen)               -                                    pass
   nets touched by the repair         -                                         -                                    461
   nets routed by the ECO             the touched nets                          -                                    485: 467 touched, 18 held nets whose wires stood in a marker of an earlier route pass (blockers)
   nets rerouted (sign-off)           at most the touched nets (sign-off goal)  -                                    476
   clock nets with the base's wiring  all (clock_wires)                         789                                  PASS

"worst -" is the exposure report's figure when no pin is over 100 ps;
sign-off's worst slew on stepping B is 94.0 ps at SS. The "before" hold is
the flow's timing of the base with stepping B's 10 ps, not a sign-off
figure.

What the release run is not
---------------------------

Neither level was built from an empty build folder at the release commit.
The base (build/cfc) came from an empty folder at commit d4a5379 (run 9),
whose base flow the release commit keeps; its stages' content stamps found
nothing to rebuild. Stepping B (build/cfc_b) was built with the release
commit's scripts, in two runs of ``make stepping-b THREADS=8``: attempt n
ran the repair and the four route passes, and attempt p, after the fourth
pass's output files were renamed to the names the release's eco/eco.mk
gives them, ran the split stage, the fifth pass, the threshold and final
stages (runs/9_stepping_b.rst).

After the release run, ``make stepping-b BUILD_B=build/cfc_b_r THREADS=8``
on the same clean checkout of commit 63f19f8 built stepping B again from
an empty folder on the same base, in one run of 3,363 s (repair 254 s, first
pass 882 s, second 653 s, fourth 274 s, split 51 s, final 144 s). Its
outputs, compared with md5sum against attempt p's: the repair's database
and touched list, every route pass's database and the first pass's marker
report, the split database and touched list, the routed list, the
threshold stage's swaps, and the final database, DEF and netlist are equal
byte for byte. The SPEF differs in its date line only, the SDC in the order
of two derate lines (the same lines when sorted), and the GDS in its
library and structure dates only (1 BGNLIB and 227 BGNSTR records of
10,051,292; every other record equal). The rebuilt database was not signed
off on its own, since it equals the signed-off one. No empty-folder build
of the base at the release commit has run. The later commits change
records and documents only.
