R9: make signoff on a clean clone of ea697ac
============================================

``make signoff SIGNOFF_FLAGS=--record`` as one command, on a clone of commit
ea697ac with an empty ``build/`` and a clean ``git status``, made beside the
folder that holds the locked limits. ea697ac holds the first pass's mend
(c6eef5b), A0's held outline (419ca30) and the testbench of B7. The layouts
of every level had been built in the clone from the committed files just
before (L2, final builds), so the run found them up to date by their content
stamps and signed off in its two streams. Each run's ``lock`` item compared
the locked files (``0 of 7 locked files are missing or changed``).

Verdicts
--------

::

    SIGNOFF PASS lb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL freeland_lb (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lb_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The A0 top failed on one marker of the kit's deck in the 240 windows that
the run drew::

    FAIL  drc          3 of 4 items passed, 2436 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (131.29, 137.14) in freeland_lb; stock blocks have none

The marker lies at the spine's north row edge. The M3 jog of ``net5141``
(``load_slew5265`` to ``u_slice5/scan_in[0]``) ends at y 137.129 um, at
x 131.292 to 131.310 um, and the M3 pad of a supply stack begins at
y 137.143 um, x 131.199 to 131.289 um, so the two corners stand 3 nm apart
in x and 14 nm in y. The router reported no violation there. eded161 adds a
scripted route repair to the top's final stage, and R10 signs off the
repaired A0 top and the B0 top made from it.

The B0 top's run, which would have read the same routes, was stopped at its
start, and with it the stream's own checks of A0 and B0. ``make signoff``
therefore did not exit 0. The other stream ran to its end.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold slack
     - coverage, lines / branches
     - mutants, all / control
     - power
     - gatesim, mutants
   * - ``lb_slice``
     - +45.5 / +6.3 ps
     - 99.36 / 99.20 %
     - 100 / 100 %
     - 22.95 mW
     - 834 s, 832 s
   * - ``freeland_lb`` (failed on ``drc``)
     - +38.7 / +8.9 ps
     - 99.60 / 99.47 %
     - 93.3 / 95.0 %
     - 190.69 mW for the block
     - 394 s, 1,919 s
   * - ``lb_slice_b0``
     - +44.9 / +6.3 ps
     - 99.36 / 99.20 %
     - 100 / 100 %
     - 23.02 mW
     - 1,030 s, 818 s
   * - ``lb_slice_c0``
     - +26.4 / +4.3 ps
     - 99.41 / 99.25 %
     - 100 / 100 %
     - 24.61 mW
     - 937 s, 962 s
   * - ``freeland_lb_c0``
     - +23.0 / +3.1 ps
     - 99.63 / 99.50 %
     - 93.3 / 95.0 %
     - 205.5 mW for the block
     - 442 s, 1,921 s
   * - ``lb_slice_d0``
     - +141.7 / +6.8 ps
     - 99.41 / 99.25 %
     - 100 / 100 %
     - 17.92 mW
     - 1,012 s, 866 s
   * - ``freeland_lb_d0``
     - +99.9 / +8.7 ps
     - 99.63 / 99.50 %
     - 93.3 / 100 %
     - 149.8 mW for the block
     - 557 s, 3,214 s

Against R7, hold at the fast corner got thinner at the C0 top (+3.1 ps
against +13.5 ps) and in the C0 slice (+4.3 ps against +6.2 ps). The A0 top
lost 59.3 ps of setup, and its worst paths now end at the slices'
``dec_ready[1]`` pins. Lookups stay at 3.401 G/s a slice for A0 and B0, 4.0
for C0 and 2.551 for D0. Every level's ``bench`` passed 16 of 16 items and
``gatesim`` 24 of 24.

Mutants
-------

The survivors are those of R7 and R8: 4, 7 and 106 at the A0 top, 7, 22 and
104 at the C0 top, and 6 and 22 at the D0 top, proved by B3, CB1 and DB3.
The proofs read only the lane's files, which have not changed since DB3,
and were not run again. Every mutant is caught in the slices.

Time and memory
---------------

The run started at 23:50 UTC. The machine's memory in use peaked at 39.8 GB
of 47 GB, sampled every 20 s, with the runs of R10 and the route repair's
trials beside it for its second half.

GDS sums
--------

The A0 and B0 tops' sums are those before the route repair; R10 lists the
new ones.

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds``
   * - ``freeland_lb``
     - ``f5031ce4bd7ea4b414dca33c0a0c8ba89e5e3391d8ee2a3bde80ef6681c38bf7``
   * - ``freeland_lb_b0``
     - ``e3f48e2490563b0ab1723779e09b8305d0ed17b0de7b573db155232ef55b2ee7``
   * - ``freeland_lb_c0``
     - ``a62a50cf913e0c1a6ffae0498ba7f082921dceaf7a1b4b15799139ed86a04cbb``
   * - ``freeland_lb_d0``
     - ``5c92fb430cb8e1890b578bf6453d636eb0dc099036142230536053e22ce3b064``
   * - ``lb_slice``
     - ``03118fb2b351a67d4abadad9846c5fe0304f70c6e97e0d86cb1d9f97394f9435``
   * - ``lb_slice_b0``
     - ``9df822b76802302dc598d314e9ad09acb01df204d76745c11077dd0f1f3ca286``
   * - ``lb_slice_c0``
     - ``a0800f82c017268c8770fccf1793395e8996c61f0c1c1961e1ab98d559fbecc8``
   * - ``lb_slice_d0``
     - ``43958aa61a2b501058563a08094ffc0a5d45be65411dccebdcd460b6c2913c9b``

Not covered
-----------

- The A0 top's ``drc`` item, and the whole runs of the B0 top, which R10
  makes on the repaired layout.
- The own checks of A0 and B0, which R10 runs.
- The DRC deck's windows that no run drew (240 of the A0 top's 1,196).
- ``make handoff check-handoff``, which was not run on these layouts.
