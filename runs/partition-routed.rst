Partition to GDS and sign-off
=============================

The partition went from the placed trial to GDS with ``make final-way`` at
the frozen outline of 1040.64 um by 880.74 um (54.2% with its SRAMs). A
whole flow run takes 13 to 15 minutes on four threads, most of it detailed
routing (491 s). Four rounds of ``signoff run signoff/l1d_way.toml`` were
needed before every check but mutants passed. Each round below names the
commit whose flow built the layout.

Round 1 (commit e3cdd6e)
------------------------

The flow ended with no routing violation and a worst slack of +0.13 ns in
its own report, but sign-off failed five checks::

   FAIL  structure    fail drivers: 2 nets with drivers that can fight not listed under
                      [[allow]] what = "drivers": scan_out[0], scan_out[1]
   FAIL  equiv        fail outputs: 6 of 293 outputs differ from the synthesised netlist:
                      rd_even_nz, rd_even_ue, rd_odd_nz, rd_odd_ue, rd_even_data[10] and 1 more
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 16 pins over; worst
                      u_even_check.u_macro/A_DOUT[0] 91.56 fF (at most 64)
   FAIL  gatesim      fail synth/test=workload: fails from seed2: BENCH FAIL a valid output
                      is high while rst_n is low
   ERROR ir           the workload test=workload fails on the final netlist

The RTL ties ``scan_out`` low, and ``execute_dft_plan`` moved the ports onto
the last flop of each chain but left the tie cells on nets of the ports'
names, so the written netlist drove those flops' Q against a tie. That one
fault explains the structure, equivalence and RTL failures and the failing
workload on the final netlist. The ties are now removed before the chains
are stitched (commit 0ade1a7).

The capacitance misses were SRAM data outputs driving a repair buffer
320 um away, and six SRAM data inputs were over their 0.595 ns slew limit.
The flow repairs against nominal RC while sign-off extracts at 1.12 times
that, so the repair margins were raised (capacitance 25%, then 50%; slew
25%, then 40%).

The gate-level failure came from the bench: with a random start, a flop
whose reset pin starts low never sees a falling edge and resets only at its
first clock edge, which the bench sampled. Reset states are now judged from
the second edge in reset.

Rounds 2 and 3
--------------

With the ties gone, structure, equivalence and RTL passed. Round 2 (commit
0ade1a7, stopped before gatesim and DRC once its timing was read) and
round 3 (the margins above and a setup margin) left::

   round 2  fail output_setup/func/slow_1p08V_125C: -0.16515 ns (at least 0),
                 rd_odd_data[38]$_SDFF_PP0_/Q to rd_odd_ue
   round 2  fail slew/func/slow_1p08V_125C: 4 pins over; worst
                 u_even_data.u_macro/A_DIN[61] 0.6499 ns (at most 0.5952)
   round 3  fail port_buffers: 14 ports meet logic with no buffer or pad between:
                 ft_o2s_in[48], ft_o2s_in[50], ft_o2s_out[48], ...
   round 3  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                 u_even_check.u_macro/A_DOUT[12] 71.88 fF (at most 64)
   round 3  fail hold/func/slow_1p08V_125C: -0.003571 ns, acc_even_wdata[12] to
                 u_even_data.u_macro/A_DIN[12]

Port buffering skips a net that joins an input port straight to an output
port, so the feedthroughs had no buffer. Each now gets one, placed midway,
after global placement. Marked dont_touch, those buffers stopped hold repair
at global routing (``RSZ-3009 insert_buffer failed on drvr_pin
'ft_o2s_in[55]'``), so they are left free. The syndrome flag path got a
setup margin of 0.15 ns and SRAM inputs a hold margin of 0.1 ns.

Round 4 (commit d4989a4)
------------------------

Every check passed but mutants (open, listed in ``signoff/pending``) and
record (no ``runs/signoff.csv`` yet)::

   PASS  slack        84 of 84 items passed
   PASS  electrical   37 of 37 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2502 s
   OPEN  mutants      1 of 2 items passed

The kit's DRC deck takes 42 minutes on the partition alone, the longest
check by far.

=====================  ========  ========  ========  ========
check                  round 1   round 2   round 3   round 4
=====================  ========  ========  ========  ========
structure, equiv, rtl  fail      pass      pass      pass
electrical             fail      fail      fail      pass
slack                  pass      fail      fail      pass
gatesim, power, ir     fail      not run   pass      pass
drc                    not run   not run   pass      pass
=====================  ========  ========  ========  ========
