R10: A0 and B0 tops signed off after the route repair
======================================================

R9 failed the A0 top on one M3 corner-to-corner marker (M3.S.6) of the
kit's deck. eded161 adds the top's route repair (L2) and A0's list with the
one net. R10 rebuilt the A0 top's final stage and the B0 top on eded161 and
signed both off again, with the own checks of both steppings.

How it ran
----------

The run used a clone of eded161 with a clean ``git status``. Its
``build/`` started with copies of R9's ``kit``, ``lb_slice`` and
``freeland_lb`` folders, and later of ``lb_slice_b0`` and ``b0``, to save
the slices' layout time. The clone's make redid the top's clock tree and
routing from their content stamps, and the routed database came out with
the same MD5 sum as R9's (``618d94fd...``). The B0 slice came out with R9's
GDS and netlist. The sign-off results of ``lb_slice`` and ``lb_slice_b0``
were copied from R9 into the clone's ``build/signoff/`` for the tops'
``levels`` and ``ir`` items. Both top runs used ``--record``.

The route repair reported::

    route_repair: net5141 rerouted with M3 blocked over (131.180 137.000) to (131.360 137.142)
    route_repair: 1 nets rerouted, 0 other nets moved
    route_repair: 0 wiring faults, router report of 0 bytes

The net now jogs at x 131.517 um, and no M3 shape of a supply stack lies
near the jog's vias. The B0 ECO then used 19 spare cells at the top and
touched 41 nets, with no other net moved and no wiring fault.

Verdicts
--------

::

    SIGNOFF PASS freeland_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS freeland_lb_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The deck ran on the same 240 of 1,196 windows as in R9 and found no judged
marker at either top. The A0 run took 53.6 minutes and the B0 run 63.4,
with peaks of 7.74 GB and 8.25 GB, beside R9's second stream.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold slack
     - coverage, lines / branches
     - mutants, all / control
     - power
   * - ``freeland_lb``
     - +38.7 / +8.9 ps
     - 99.60 / 99.47 %
     - 93.3 / 95.0 %, survivors 4, 7 and 106
     - 190.69 mW for the block
   * - ``freeland_lb_b0``
     - +37.9 / +8.9 ps
     - 99.60 / 99.48 %
     - 93.3 / 95.0 %, survivors 4, 7 and 105
     - 191.28 mW for the block

Own checks
----------

``make -k`` of A0's own checks and of B0's passed, and each fault case
failed as it must. Flat timing, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - stepping
     - SS setup, functional
     - SS hold, functional / shift
     - FF hold, functional / shift
   * - A0
     - +34.8, ``dec7_ready[1]`` into slice 7
     - +29.1 / +29.1
     - +7.8 / +7.8, ``ring_in_data[9]`` to the top's ring stage
   * - B0
     - +33.2
     - +29.1 / +29.1
     - +7.4 / +7.4

Clock insertion at A0: ``clk`` 520.7 to 542.4 ps over 56,216 pins, the
latest 579.5 ps late-derated, skew 21.7 ps physical and 83.7 ps derated;
``ring_clk`` 524.4 to 542.0 ps, 578.0 ps late-derated, 75.2 ps derated. B0
gives the same window with 83.4 and 75.1 ps of derated skew.

::

    PASS VDD  0.192 (lb_slice) + 1.152 (freeland_lb) = 1.344 % of the supply, at most 2.0
    PASS VSS  0.230 (lb_slice) + 1.242 (freeland_lb) = 1.473 % of the supply, at most 2.0
    PASS VDD  0.192 (lb_slice_b0) + 1.156 (freeland_lb_b0) = 1.348 % of the supply, at most 2.0
    PASS VSS  0.230 (lb_slice_b0) + 1.246 (freeland_lb_b0) = 1.477 % of the supply, at most 2.0

``check_top`` passed 11 of 11 at both tops: SLVT 4.4% of the top's cells,
1.4% of the slice's and 1.7% of the block's; the top's spares 2.08% of its
other cells, every flop within 17.3 um of a group, 7 groups by the drop
logic and 7 by ``DROP_COUNT``. The slice's spares are 2.32%, every flop
within 13.7 um. The scan shifts passed with 838 or 839 flops per ``clk``
chain in a slice and 7,001 to 7,010 through the block. The layer XOR
against A0 found 0 differences on 39 layers at both levels, and both B0
levels were proved equivalent to the B0 RTL.

``make paths-slice`` gave A0's pointer to pick 396.0 to 412.4 ps at the
slow corner (R7 465.1 to 501.5 ps). ``make paths-slice-b0`` gave B0's new
pointer loop only 139.2 to 168.8 ps (R7 210.0 to 285.8 ps) and its pointer
to pick 299.9 to 326.6 ps.

GDS sums
--------

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds``
   * - ``freeland_lb``
     - ``c191f4cb72d4a40be4ca5db97ca5b82cf8ea152ff4b811dea8d90b30deab4dee``
   * - ``freeland_lb_b0``
     - ``abb7c513f8f9a988eecd3306e719665d1b82aeebbcf93b99adf3483a995574e5``

The other six levels keep R9's sums, listed there.

Not covered
-----------

- The DRC deck's other 956 windows of each top.
- ``make handoff check-handoff`` on these layouts.
- A run of ``make signoff`` as one command on eded161: the eight verdicts
  of release 1.4 come from R9 (six levels) and from this run (two).
