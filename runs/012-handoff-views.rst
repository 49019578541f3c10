=====================================================
012: hand-off views of fec_top from run 011
=====================================================

Run: ``make views views-check views-bad`` in the project's checkout, with
``build`` holding the final build of run 011, on two threads. The views are
written from the top's routed database (``6_final.odb``) and sign-off's
extraction of it, into ``build/views/fec_top``. Nothing in the flow or in
sign-off was run again.

How the views are made
======================

The GDS is the filled layout that sign-off checked, and the UPF and the
SPEF of each corner are copies. One OpenROAD session writes both netlists
and the abstract. The netlists leave out fill, tap and decap cells but keep
the antenna diodes, because sign-off's extraction names the diodes' nets, and
without them OpenSTA does not find those nets when it reads the SPEF. The abstract's supply
pins on TopMetal1 are the 16 taps that the floorplan placed and recorded,
and the record is handed over beside it as ``fec_top.taps.toml``.

Each Liberty model is written in an OpenROAD session of its own, from the
flow's final SDC without the driving cell on ``clk`` and ``aclk``, with that
corner's kit and partition Liberty and that corner's SPEF. The SDC for the
chip is written by OpenSTA after the netlist, the slow SPEF and the mission
mode constraints have been read with the clocks propagated. The port
budgets then name the reference register that the constraints choose at
the slow corner, and the file sources nothing::

    create_clock -name clk -period 8.6950 [get_ports {clk}]
    create_clock -name aclk -period 17.3900 [get_ports {aclk}]
    set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_status/cw_count[92]$_SDFFE_PP0P_/CLK}] [get_ports {m_axis_tready}]

Views and read-back
===================

``views-check`` reads each view with the tool that consumes it. The LEF and
the three models are linked in OpenROAD under a wrapper that connects every
port of the netlist. The SPEF and the SDC are read in OpenSTA with the
netlist and the kit's and the partition's Liberty, one session a corner, and
the worst setup and hold slack are compared with sign-off's figures of the
functional mode. The tolerance is 10 ps. The SDC names the reference
registers chosen at the slow corner, where sign-off chooses them again at
each corner. The GDS is read in KLayout. It printed 21 verdicts, all PASS.

===================  ============  ========================================================
view                 bytes         read-back
===================  ============  ========================================================
fec_top.gds          117,014,258   top cell fec_top, box 2923.2 by 1474.2 um as the LEF,
                                   Activ, GatPoly, Metal1 to TopMetal1 present, no TopMetal2
fec_top.v            473,125       linked in OpenSTA with every SPEF and the SDC
fec_top.pwr.v        576,487       not read back
fec_top.upf          2,528         same as ``upf/fec_top.upf``
fec_top.lef          27,965        166 signal pins for 166 ports, directions agree,
                                   16 recorded taps on VDD, VDD_SW and VSS
fec_top_slow.lib     113,373       166 pins and 3 supplies, clk to scan_out[7] 4.349 ns
fec_top_typ.lib      113,370       166 pins and 3 supplies, clk to scan_out[7] 2.843 ns
fec_top_fast.lib     113,337       166 pins and 3 supplies, clk to scan_out[7] 1.966 ns
fec_top_slow.spef    3,260,077     complete, setup +0.4893 ns (sign-off +0.4878),
                                   hold +0.3415 ns (+0.3415)
fec_top_typ.spef     3,260,074     complete, setup +2.0347 ns (+2.0320),
                                   hold +0.1936 ns (+0.1943)
fec_top_fast.spef    3,260,077     complete, setup +2.8626 ns (+2.8586),
                                   hold +0.1081 ns (+0.1103)
fec_top.sdc          69,037        no source, clocks aclk and clk, scan_en and test_mode
                                   held at 0, 83 inputs and 76 outputs with budgets,
                                   3 asynchronous inputs under set_max_delay, no warning
===================  ============  ========================================================

All 72 clock-to-output arcs of the models are ordered fast, typical, slow,
which shows that no model was written with another corner loaded. The 44
drivers without wires in every SPEF are the 33 unread AXI4-Lite inputs and
the 11 dummy loads of the clock tree, none of which drives a load.

Failing twin
============

``views-bad`` breaks one view in a copy for each case of
``tests/cases/views_bad/cases``, and ``views-check`` failed every one for
its planted fault:

====================  ==========================================  ====================================================
case                  fault                                       caught by
====================  ==========================================  ====================================================
lef_pin               PIN irq removed from the LEF                ``165 signal pins for 166 ports, missing {irq}``
lib_port              pin irq removed from the typical model      ``165 pins for 166 ports, missing {irq}``
lib_corner            slow model in place of the fast one         clock to output out of order, 16 of 21 passed
spef_truncated        slow SPEF cut to 60,000 of 146,939 lines     2,871 drivers without wires, setup +0.8903 ns
sdc_source            ``source`` line added to the SDC            ``1 source lines`` at every corner
sdc_unknown_port      input delay on a port that does not exist   ``1 reader warnings`` at every corner
gds_missing           GDS removed                                 ``fec_top.gds: missing``
====================  ==========================================  ====================================================

Times
=====

==============================  =========
command                         seconds
==============================  =========
``make views``                  8
``make views-check``            9
``make views-bad``              57
==============================  =========

``make signoff`` now runs ``views`` and ``views-check`` as steps after the
top's sign-off and the IR sum. That sequence has not run yet.

Not checked
===========

- The supply netlist ``fec_top.pwr.v`` is written but not read back.
- The UPF is compared with the project's file, not read by a tool.
- The Liberty models give the supply pins as plain inputs without arcs, as
  the partition's own models do. The check accepts exactly the LEF's three
  supply pins there.
- The SDC is the functional mode only. The scan shift and standby SDCs are
  not written as views.
- The hold figures were read at each corner with the slow corner's
  reference registers, which put the fast hold 2.2 ps below sign-off's.
