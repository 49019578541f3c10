=======================================================
017: clean make signoff at 09961c7, partition ECO done
=======================================================

Run: ``make signoff`` in a fresh clone of commit 09961c7 with an empty build
folder, started at 11:49 with ``NUM_CORES=8`` for the partition. When this
record was written (14:24) the partition's three ECO rounds had ended and its
fill was running; no sign-off step had run.

With SRAM pins placed at their own shapes, the tree stage put u_sv0's group
buffer ``clkbuf_sram_7`` at (1211.52, 374.22) um, south of the macro beside
its pins (run 016: north of it, at (1099.20, 699.30) um), and the routed base
layout's query on sign-off's extraction found no clock slew miss and no hold
miss at any SRAM input::

    ECO class setup: 3 targets, worst -0.4295 ns at g_chan[2].u_deint/rotation_q[7]$_DFFE_PN0P_/D
    ECO class hold_slow: 42 targets, worst -0.2546 ns at u_rs_dec/u_buf/cw_wr_data[26]$_DFF_P_/D
    ECO class hold_fast: 117 targets, worst -0.3759 ns at u_rs_dec/u_solve/eval_q[7]$_DFFE_PP_/D
    ECO class max_slew: 11 targets, worst 4.873 ns (limit 2.507) at u_dq_merge/wire7848/A
    ECO class max_capacitance: 6 targets, worst 0.4115 pF (limit 0.3) at g_chan[1].u_deint/u_di64/u_collar/mem_read$_DFFE_PN0P_/Q
    ECO class port_skew: 124 targets, worst 0.4935 ns (limit 0.3) at u_rs_dec/u_solve/position_q[1]$_DFFE_PN0P_/CLK
    ECO class macro_antenna: 29 targets, worst 265.1 ratio (limit 150) at g_chan\[1\].u_deint/u_di64/u_macro/A_ADDR[5]
    ECO: 814 cells added, 0 resized, 798 nets to reroute

The second round's query found hold_fast 35 (worst -0.090 ns),
max_capacitance 1 (0.337 pF) and port_skew 20 (worst 0.482 ns), and added 81
cells; the third found port_skew 1 (0.306 ns) and added 1 cell. Each round's
re-check printed ``ECO: re-check: no misses``. Detailed routing of the base
layout took 19.1 minutes with 0 violations.

What failed or was not run
==========================

- The run had not ended when this was written: the partition's fill and
  views, both levels' sign-off, the gate-level simulations, the strict
  antenna deck, flat timing, the IR sum, the views and ``make release`` had
  not run on it. This record holds no verdict, and the aims of release 1.1
  are not measured.
