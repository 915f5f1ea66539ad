Release 1.0
===========

Release 1.0 is commit 4bad375. It was made in one fresh clone of that commit with an empty build folder: ``make signoff`` (run record 14), then the sign-off command's release run of the slice, then ``make handoff``. It is not signed off: the top fails two sign-off checks, and the project's flat timing misses hold at the fast corner in two modes.

Verdicts
--------

.. code-block:: text

   make signoff (19:51 to 21:47 UTC), exit 2
   SIGNOFF PASS srg_slice-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL srg_slice-shift (not signed off): 1 passed; failed: record; not run: ...
   SIGNOFF FAIL srg-func (not signed off): 28 passed; failed: ir, clocks; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL srg-shift (not signed off): 1 passed; failed: record; not run: ...

   signoff run signoff/srg_slice.toml --release (21:25 to 21:55 UTC), exit 0
   SIGNOFF PASS srg_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make handoff (21:47 to 21:59 UTC), exit 2: read-back of shift failed (below)

The shift-power variants pass their drop check (slice 0.080% and 0.081%, top 1.28% and 0.37%) and fail the record check, which ``make signoff`` had wrongly asked of them; commit 6c73da8 mends the target. The top's failures are the port-register skew (46.1 ps against 35.45 ps) and the ``VDD`` drop (3.48% against 1.8%); run record 14 gives both. The slice's release run started while the top's shift variant was running; it reads the slice's figures that the clean run had recorded and passed its record check with them.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset simulation, four-state, RTL and final netlists of both levels
     - pass
   * - Scan shift simulation on the final netlists, flush and two captures
     - pass; each slice on its own phase (run record 15)
   * - Flat timing, mission mode
     - pass: setup +3.3 ps at SS, hold +5.9 ps at FF
   * - Flat timing, shift
     - setup passes; hold misses by 0.6 ps at FF (4 endpoints, grant inputs); phases within 24 ps (slices) and 55 ps (top)
   * - Flat timing, capture
     - setup passes; hold misses by 9.4 ps at FF (16 endpoints, grant inputs)
   * - Layout targets, slice
     - pass: 63.64% of free rows, 13.71% SLVT, hold buffers 1.13% of cell area
   * - Layout targets, top
     - pass: 13.06% SLVT, hold buffers 2.68% of cell area
   * - Hand-off read-back
     - mission mode and capture pass; shift fails by 0.13 ps over its tolerance

Hand-off
--------

``make handoff`` copied each level's views into ``build/handoff/<level>/`` (724 MB for the top, 406 MB for the slice) and read the top's back against sign-off's run on the same build: one session per mode with the slow, fast and typical corners, the top's netlist, SPEF and SDC with the slice's LEF and Liberty, 1 ps of tolerance.

.. code-block:: text

   PASS ports srg.lef: 1614 ports against the netlist's 1614, 0 missing, 0 extra, 0 with another direction
   PASS obstructions srg.lef: 15 shapes on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   PASS setup func: worst 1.51 ps at slow, sign-off 1.35 ps, tolerance 1.0 ps
   PASS hold func: worst 9.58 ps at fast, sign-off 9.58 ps, tolerance 1.0 ps
   PASS setup shift: worst 484.96 ps at slow, sign-off 484.96 ps, tolerance 1.0 ps
   FAIL hold shift: worst 7.10 ps at fast, sign-off 8.23 ps, tolerance 1.0 ps
   PASS setup capture: worst 938.69 ps at slow, sign-off 938.74 ps, tolerance 1.0 ps
   PASS hold capture: worst 8.05 ps at fast, sign-off 8.04 ps, tolerance 1.0 ps

The shift mismatch is on the worst hold path of the whole mode at FF (1.13 ps); the paths into and out of the slices match to 0.01 ps. One difference between the two sessions is known: with three corners in one session, the port budgets count from one reference register for all corners, where sign-off takes one for each corner, which on the build of 913aa4a moved the worst port paths by at most 0.19 ps. Whether it accounts for the 1.13 ps here was not checked. It stays listed as a miss of the read-back. The read-back was seen to fail once on the build of 913aa4a, with the slice's fast Liberty given as its slow one (``make check-fail-handoff``): setup into the slices 80.50 ps against 63.96 ps at the slow corner, hold out of the slices -38.41 ps against 104.66 ps, and the Liberty condition check refused the view (0.77 V, 0 C against 0.63 V, 100 C).

.. list-table:: Files of each level in build/handoff/<level>/
   :header-rows: 1

   * - Level
     - Files
   * - ``srg``
     - ``srg.gds``, ``srg.lef``, ``srg.v``, ``srg_slow.lib``, ``srg_fast.lib``, ``srg_typical.lib``, ``srg_slow.spef``, ``srg_fast.spef``, ``srg_typical.spef``, ``srg_func.sdc``, ``srg_shift.sdc``, ``srg_capture.sdc``, ``SHA256SUMS``
   * - ``srg_slice``
     - ``srg_slice.gds``, ``srg_slice.lef``, ``srg_slice.v``, ``srg_slice_slow.lib``, ``srg_slice_fast.lib``, ``srg_slice_typical.lib``, ``srg_slice_slow.spef``, ``srg_slice_fast.spef``, ``srg_slice_typical.spef``, ``srg_slice_func.sdc``, ``srg_slice_shift.sdc``, ``srg_slice_capture.sdc``, ``SHA256SUMS``

Not run
-------

* The top's release run (``signoff run signoff/srg.toml --release``). Its whole run had failed two checks, and a release run holds the same checks and more, so it could only fail; it was left out to keep the time.
* ``make check-fail-handoff`` on this build; it ran on the build of 913aa4a.
* CI on this commit itself. ``.ci/run`` passed from clean clones with an empty HOME ("=== make ci: pass") of 9f98b31, whose flow is that of 4bad375, and of 75ecd2f, which adds to 4bad375 the fix to the shift variants in ``make signoff`` and the documents of this release.
