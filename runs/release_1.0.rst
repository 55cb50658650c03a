Release 1.0
===========

Release 1.0 is commit 7d5a442: the design of both
steppings, stepping A as run 9_route and stepping B as run 9_stepping_b
attempt e.

The release run
---------------

On a clean checkout of commit 7d5a442, with the build folder of run 9 (the
base built from an empty folder at commit d4a5379, the ECO built again at
commit 1153c02; the stages' content stamps matched, so no stage ran again):

.. code-block:: text

   $ make -j2 signoff THREADS=8
   signoff cfc: SIGNOFF PASS cfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff cfc_b: SIGNOFF PASS cfc_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: cfc and cfc_b signed off

   $ make release
   build/signoff_release_a.log: SIGNOFF PASS cfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   build/signoff_release_b.log: SIGNOFF PASS cfc_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both sign-offs compared their figures with runs/signoff.csv (record passed)
and found signoff/pending empty. The own checks of ``make signoff`` all
passed: for cfc the scan flush (12 of 12 chains), the four-state check, the
floorplan check, the reports and the views with their check; for cfc_b the
ECO check (registers and macros unchanged, hold buffers 6.01% of the cell
area), the views with their check, the scan flush and the reports
(runs/9_route.rst, runs/9_stepping_b.rst).

A first try of the two commands side by side, with a CI trial beside them,
ran the machine out of memory, and the kernel stopped stepping B's
sign-off; every run was stopped and ``make -j2 signoff`` was run again
alone, then ``make release``.

What the release run is not
---------------------------

The release commit itself was not built from an empty build folder. The
empty-folder build ran at commit d4a5379 (run 9), whose flow differs from
the release commit's only in the ECO's repair script, and the ECO's stages
ran again at commit 1153c02, whose scripts equal the release's. The later
commits change records and documents only.
