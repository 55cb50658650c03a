Release 1.2
===========

Release 1.2 is commit ef42ff2: the RTL of commit fd5fb72, which mends three
faults at the ports (runs/11_route.rst), with stepping A on run 11_route and
stepping B as an ECO on it that keeps the base's wires on every net it did
not change (run 11_stepping_b, runs/11_stepping_b.rst).

The release run
---------------

In the working tree of commit ef42ff2 with no uncommitted change, with the
build folder of run 11 and run 11_stepping_b, and with the locked targets
beside it:

.. code-block:: text

   $ make release SIGNOFF_THREADS=4
   build/signoff_release_a.log: SIGNOFF PASS cfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff_release_b.log: SIGNOFF PASS cfc_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (3,859 s)

A CI trial of commit ef42ff2 on a fresh clone (passed) ran beside it for
its first 25 minutes. Both release runs compared their figures with
runs/signoff.csv (record passed: 19 items for cfc, 21 for cfc_b) and found
no pending row for either level; signoff/pending holds cfc64's rows only.

The sign-offs and own checks behind it
--------------------------------------

- cfc: ``signoff run signoff/cfc.toml --record`` on run 11 (SIGNOFF PASS,
  28 passed) and the own checks ``make scan-flush xcheck check-floorplan
  reports views views-check``, all passing, ran with the flow of commit
  7fd4c86 (runs/11_route.rst). No stage input of the base changed after it.
- cfc_b: ``signoff run signoff/cfc_b.toml --record`` on run 11_stepping_b
  (SIGNOFF PASS, 29 passed) beside its own checks ``make eco-check views-b
  views-check-b``, ``make scan-flush`` and ``make reports`` on build/cfc_b
  with stepping B's constraints, then ``make eco-report``, all passing, ran
  with the flow of commit 7353e72 (runs/11_stepping_b.rst).

What the release run is not
---------------------------

The release run is ``make release`` alone, not ``make signoff`` followed by
``make release`` on a fresh clone, as release 1.1's was: the sign-offs with
--record and the own checks above ran one by one, in the same working copy.
Neither level was built from an empty build folder at the release commit.
The base (build/cfc) came from an empty folder by ``make final
THREADS=8``, its stages up to detailed routing at commit 63e6f9c and the
rest at commit 7fd4c86, whose stage inputs are the same. Stepping B
(build/cfc_b) was built in two runs of ``make stepping-b THREADS=8``: the
first up to the fifth route pass, the second, with the sixth pass of
commit 7353e72, from the fifth pass's outputs renamed to the names that
commit gives them. No rebuild of either level has been compared byte for
byte with these databases at this release.
