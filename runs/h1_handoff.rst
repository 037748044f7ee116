H1: hand-off folders of release 1.0.1
=====================================

The hand-off packing was first run in the project's checkout at 791c136 with
the changes in the work tree: ``make final-slice views-slice final-top
THREADS=8`` built both levels of A0 (3.9 minutes), ``make b0-slice b0-top
THREADS=4`` made B0 from them (1.3 minutes), and ``make handoff check-handoff
check-handoff-fault THREADS=4`` ran once with release 1.0's packing and once
with the new one. The changes were committed as ed909c9, and on a clean clone
of that commit with an empty ``build/`` the same commands (with
``THREADS=8``) ran in 10 minutes and exited 0. The figures below come from
the clean clone. No layout changed: the four GDS files have release 1.0's
checksums.

Cause and fix
-------------

Release 1.0's folders held the database only as a link, ``work/final.odb``,
into the build folder, and no routed DEF. Each folder now holds
``<level>.odb`` and ``<level>.def`` as copies of the ``final.odb`` and
``final.def`` that sign-off ran on, with their sums in ``MANIFEST``. The
packing's own sessions read the folder's copy. The check takes the DEF from
the level's sign-off configuration (``[files] def``) and the database beside
it, and compares both by SHA-256.

Both mode SDCs sourced the sign-off helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, and the integration notes told the receiver to fetch it.
The SDCs are now written from the finished database, in a session of the
layout tool that reads the folder's SPEF, sets ``clock_tree_built`` as the
stage reports do, sources the committed SDC, sets the clocks propagated and
calls ``write_sdc``. The result holds SDC commands alone, with every port
budget's ``-reference_pin`` spelled out, so ``lb_common.sdc`` has left the
folder.

At first we wrote one SDC for each mode, as in release 1.0. The helper takes
the register nearest the mean arrival in each session, and every level took a
different ``clk`` register at each corner:

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
   * - A0 ``lb_slice``
     - ``u_refresh.halves[1].groups[9].bits[64]``
     - ``u_refresh.halves[0].groups[8].bits[53]``
     - ``lanes[2].u_lane.effective_row[12]``
   * - A0 ``freeland_lb``
     - ``u_bcast.column_local[160]``
     - ``u_bcast.column_valid[5]``
     - ``u_util.util_count[66]``

A budget path's slack depends on the register taken, not only on its mean
arrival. The slice's worst setup path runs from ``rst_n`` to
``dec_valid[1]`` and counts both ends from the same register, so it takes
that register's late and early arrival, whose spread differs by about 1 ps
between registers of the same mean. Timing a corner with another corner's
SDC moved the worst setup slack by as much as 4.8 ps:

.. list-table::
   :header-rows: 1

   * - level, corner timed
     - own SDC
     - slow SDC
     - typical SDC
     - fast SDC
   * - A0 ``lb_slice``, slow
     - 27.77
     - -
     - 27.44
     - 29.24
   * - A0 ``lb_slice``, fast
     - 92.22
     - 91.63
     - 91.37
     - -
   * - A0 ``freeland_lb``, fast
     - 318.86
     - 319.51
     - 323.70
     - -
   * - B0 ``lb_slice``, slow
     - 27.64
     - -
     - 29.00
     - 27.59

A register chosen over all three corners in one session kept the A0 slice
within 0.11 ps at the slow corner, but one chosen over the slow and fast
corners moved it by 0.97 ps, so no single file could promise the 0.5 ps that
the check allows. Each folder therefore holds one SDC for each mode and
corner, ``<level>_func_ss.sdc`` to ``<level>_shift_ff.sdc``, written in the
session of that corner. The functional session must give the stage report's
figures exactly, or the packing stops.

The check times each mode and corner in a fresh session from the folder's
netlist, SPEF and SDC with the kit's Liberty (the table macro's run-time
copy in the slice, the slice's model of the same stepping in the top), logs
every file that the SDC sources or opens, and compares the slack with
``VIEWS``. It now runs 18 checks on each folder in place of 9.

Results
-------

Folders, checks and timing below are those of the clean clone of ed909c9.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.0.1
   * - database and DEF in the folder
     - link to ``build/``, no DEF
     - copies, checked against sign-off's files
   * - SDC files of a level
     - 2, and ``lb_common.sdc``, reading ``/opt/signoff/sdc.tcl``
     - 6, reading no file
   * - checks on each folder
     - 9
     - 18
   * - ``make handoff check-handoff check-handoff-fault``
     - 2.1 minutes
     - 3.9 minutes (53 s of it the checks, 12 s the fault case)
   * - size of the A0 folders' files
     - slice 150 MB, top not measured
     - slice 258 MB, top 324 MB

Timing of every mode and corner in the fresh sessions, against ``VIEWS``
(setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - folder
     - func slow
     - func typical
     - func fast
     - shift slow
   * - A0 ``lb_slice``
     - 27.77 / 19.80
     - 69.20 / 7.22
     - 92.22 / 1.81
     - 1652.68 / 19.80
   * - A0 ``freeland_lb``
     - 76.94 / 28.14
     - 250.91 / 17.42
     - 318.86 / 9.50
     - 4686.89 / 28.14
   * - B0 ``lb_slice``
     - 27.64 / 19.80
     - 70.04 / 7.22
     - 91.34 / 1.81
     - 1652.76 / 19.80
   * - B0 ``freeland_lb``
     - 74.91 / 28.13
     - 250.31 / 17.43
     - 323.53 / 9.50
     - 4686.86 / 28.13

The table was taken in the project's checkout; the clean clone's ``VIEWS``
states the same figures to 0.1 ps. Every figure lies within 0.05 ps of the one that ``VIEWS`` states to 0.1 ps.
Each folder ends with ``check_handoff: 18 checks, 0 failed``, and
``sha256sum -c MANIFEST`` passes in each. The fault case (a pin left out of
the abstract, a pin renamed in the fast model, one byte of the database
changed, the DEF left out, the helper sourced by the slow functional SDC,
the good folder's sums) fails on exactly those counts::

    FAIL views present: lb_slice.def
    FAIL signed-off layout: lb_slice.odb differs from build/lb_slice/final.odb; lb_slice.def is missing
    FAIL lef pins: 1 missing from the LEF (bc_local[0])
    FAIL liberty pins lb_slice_ff.lib: 1 missing from the Liberty (clk); 1 only in the Liberty (clk_renamed)
    FAIL sdc commands: lb_slice_func_ss.sdc: 1 not of SDC (source)
    FAIL timing func slow: the SDC read /opt/signoff/sdc.tcl, outside the folder
    FAIL manifest: listed but absent: lb_slice.def; 4 sums differ (lb_slice.lef, lb_slice.odb, lb_slice_ff.lib, lb_slice_func_ss.sdc)
    check_handoff: 18 checks, 7 failed

GDS checksums, equal to release 1.0's:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - A0 ``lb_slice``
     - ``417175ae1fdb1d67896ca60906b97c23dc313b41e5027e0b6f729ac41891490d``
   * - A0 ``freeland_lb``
     - ``9ebcb383287cba9cdef385bda7c97c81e8167618619880233fbb76083b975319``
   * - B0 ``lb_slice``
     - ``8d1fad763e56e75cbe7791000bac9c2a991114489d65014002612a49c9dd5af0``
   * - B0 ``freeland_lb``
     - ``700b0de1be4d01eb8b3a22aab454222cd79891f8a837941ba8001a1a0dfe02e7``

Not checked: the registers that sign-off's own OpenROAD sessions take, which
extract afresh and may take others (OpenSTA took
``u_load.bytes[82]`` in the A0 slice at the slow corner, 0.7 ps of setup
slack apart on the same SPEF); the SDCs in any timer but the layout tool and
OpenSTA; the figures of ``VIEWS`` against sign-off's, which differ as before
(A0 slice +27.8 ps here, +55.5 ps in sign-off); no sign-off run, since no
layout changed.
