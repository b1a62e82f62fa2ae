R10: the clk_core tree by design
--------------------------------

Experiments E0 to E9 start from one copy of the base run's placed database (``3_place.odb`` of 23 December,
07:11), each as an ORFS variant under ``build/clock-h4/orfs`` at 4 threads. Each is judged by
``scripts/clock_tree_check.tcl`` (one corner a session, ``constraints/func.sdc``, placement parasitics) and by
setup at slow and hold at fast after the tree stage's repair. E0 is the committed tree stage (``flow/closure.mk``
and ``flow/cts_repair.tcl`` with ``flow/clock_branches.tcl``); it repeats P19's figures.

The check now also fails on register skew over 0.35 ns at slow, a clock net over 8 loads, a clock pin over 150 ps
of slew at typical and a port register over 0.30 ns from the mean. The skew budget follows from the port window:
0.35 ns about the mean keeps every register within 0.175 ns of it, which leaves 0.125 ns for the change from
placement estimates to extracted wires. It fails on E0's tree:

.. code-block:: text

   slow: registers 7103, insertion 3.067 ns (2.751 to 3.437), skew 0.685 ns
   slow: SRAM clock pins 14, insertion 2.518 ns (2.270 to 3.470), skew 1.200 ns, lead 0.549 ns
   clock_tree_check: FAIL SRAM lead 0.549 ns at slow is outside 0.6 to 1.0 ns
   clock_tree_check: FAIL register skew 0.685 ns at slow is over 0.35 ns
   clock_tree_check: FAIL 7 clock pins over 150 ps at typical, worst 417 ps at u_fft/u_bank0/u_macro/A_CLK

Diagnosis
~~~~~~~~~

- Gates lay up to 510 um from their registers (220 um on average over 148 gates): the tree builder starts each
  gated branch at the gate, so the gate's weak cell (``sg13g2_slgcp_1``) drove long wires, 0.22 to 0.36 ns and
  slews to 0.33 ns at slow.
- The tree builder balances gated branches against the register tree by its own estimate, and missed by up to
  0.55 ns. E1, a descriptor ring gate behind seven stacked delay buffers (0.10 ns each) and the accumulator's gate
  behind none:

  .. code-block:: text

     u_desc_ring/gen_entry[2].entry_q[0]   3.365   (delaybuf_63 .. delaybuf_69 ahead of its gate)
     u_newton/u_accumulate/...block_1_q[0] 2.841

  ``-delay_buffer_derate 0`` does not stop that balancing (``CTS-0036 inserted 107 delay buffers``), and
  ``-balance_levels`` is gone from this OpenROAD (``CTS-0132 -balance_levels is obsolete``).
- Each 64-register store pair branch came out with 16 leaf buffers on one net at 50 um clusters; the pairs'
  ``capture_q`` registers, free and alone in their channels, hung 1,100 um from a tree buffer (438 ps at slow).
- The upper levels of the tree never come near the store column's north end, so an SRAM clock pin moved up the
  built tree there finds no net early enough (E1, channel 3: 2.877 ns against a 2.423 ns target).

Structure
~~~~~~~~~

- Before the tree (``flow/clock_tree_prepare.tcl``): each gate moves to the centre of its registers
  (``flow/clock_gate_place.tcl``); the 14 SRAM clock pins go onto 8 taps of their own, one at each store channel's
  mouth and one beside each FFT bank and table, inputs open (``flow/clock_sram_taps.tcl``); the four free registers
  in the store channels get a leaf at their channel's mouth (``flow/clock_channel_leaves.tcl``).
- The tree: leaves of 6 in 100 um, gate clusters of 8 in 200 um, buffers off the macros (``CTS_ARGS``).
- After it (``flow/clock_tree_finish.tcl``): nets over 8 loads split (``flow/clock_fanout_split.tcl``), registers
  over 250 um from their buffer buffered (``flow/clock_far_sinks.tcl``), revision-register leaves split
  (``flow/clock_eco_leaves.tcl``, unchanged), the tree builder's delay buffers out (``flow/clock_delay_strip.tcl``),
  then the branches balanced by timing (``flow/clock_tree_balance.tcl``): every gate, the register tree's root, each
  channel leaf and each sub-branch of at most 40 registers is timed at slow, and ``sg13g2_buf_2`` chains ahead of
  the highest pin that all branches below it can share bring each to the latest branch's mean arrival.
- The SRAM taps then hang on the free net whose timed arrival puts their pins nearest 0.8 ns ahead of the mean
  register arrival (``flow/clock_sram_hang.tcl``; a channel's tap only on a net east of the column or in its own
  channel). The balancing chains give early nets all over the die, the north end of the column included.

.. code-block:: text

   [INFO FLW-0976] clock_delay_strip: 107 delay buffers removed, 0 kept
   [INFO FLW-0970] clock_tree_balance: 327 branches
   [INFO FLW-0971] clock_tree_balance: pass 0, target 3.269 ns, 286 buffers added at 225 pins
   [INFO FLW-0972] clock_tree_balance: branch means 3.209 to 3.354 ns, 568 buffers in all

Results
~~~~~~~

Figures at slow unless named; slew is the worst clock pin at typical; setup at slow and hold at fast after the tree
stage's repair, except E1 and E2 (tree only, not repaired).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew (ns)
     - insertion (ns)
     - SRAM lead (ns)
     - SRAM skew (ns)
     - widest leaf
     - widest clock net
     - slew, typ (ps)
     - setup WNS / TNS (ns)
     - hold WNS / TNS, fast (ns)
   * - E0
     - committed tree stage
     - 0.685
     - 3.067
     - 0.549
     - 1.200
     - 8 (6 near revisions)
     - 8
     - 417 (7 pins)
     - -0.13 / -0.54
     - 0.02 / 0
   * - E1
     - gates at registers, SRAM taps, gate clusters 8 in 200 um, buffers off macros
     - 0.676
     - 3.107
     - 0.637
     - 0.410
     - 8 (6)
     - 16
     - 418 (4 pins)
     - not repaired
     - not repaired
   * - E2
     - E1 with leaves of 6 in 100 um, channel leaves, branches padded by timing (``buf_16``)
     - 0.518
     - 3.625
     - 0.847
     - 0.122
     - 7 (6)
     - 16
     - 195 (1 pin)
     - not repaired
     - not repaired
   * - E3
     - E2 with fanout split, tree builder's delay buffers out, sub-branches of 150, ``buf_2`` pads
     - 0.569
     - 3.303
     - 0.796
     - 0.213
     - 7 (6)
     - 8
     - 195 (1 pin)
     - -0.69 / -2.72
     - -0.08 / -0.80
   * - E5
     - E3 with pads shared by branches (highest common pin)
     - 0.432
     - 3.346
     - 0.800
     - 0.202
     - 7 (6)
     - 8
     - 195 (1 pin)
     - -0.47 / -2.16
     - 0.00 / 0
   * - E6
     - E5 with sub-branches of 40
     - 0.384
     - 3.339
     - 0.807
     - 0.095
     - 7 (6)
     - 8
     - 195 (1 pin)
     - -0.72 / -2.98
     - 0.02 / 0
   * - E7
     - E6 with the first pass's target kept
     - 0.359
     - 3.168
     - 0.729
     - 0.321
     - 7 (6)
     - 8
     - 195 (3 pins)
     - -0.59 / -2.10
     - 0.02 / 0
   * - E9
     - E7 with far registers buffered, shared pads in every pass
     - 0.364
     - 3.167
     - 0.736
     - 0.224
     - 8 (6)
     - 8
     - 154 (2 SRAM pins)
     - -0.59 / -1.52
     - -0.04 / -0.12
   * - E10
     - E9 with ``sg13g2_buf_16`` channel taps
     - 0.393
     - 3.168
     - 0.738
     - 0.231
     - 8 (6)
     - 8
     - 130 (none over)
     - -0.59 / -1.52
     - -0.04 / -0.12

E4 (shared pads, one buffer a pass after the first) and E8 (sub-branches of 24) were stopped: E4's branch means
still spread 3.185 to 3.398 ns after four passes, E8's 3.229 to 3.628 ns with 1,530 buffers. Taking the target
afresh each pass raised it 0.04 ns a pass (E5, E6: 3.264 to 3.437 ns over six passes); E7 keeps the first pass's.

- The gather's coefficient products now pass: ``u_gather/ic_q[28]`` +0.15 ns in E9 (P19: -0.65 ns), with no
  move of the coefficient gate.
- E9's setup misses: ``rst_n`` into the reset synchronizers, -0.24 ns (its input delay counts from the mean clock
  arrival, so each 0.1 ns of insertion costs it 0.1 ns; E0 read -0.13 ns at 3.07 ns), and one endpoint,
  ``u_newton/u_divider_b/remainder_q[13]``, -0.59 ns after repair (``RSZ-0062``), not yet diagnosed; the next
  clk_core endpoint has +0.15 ns.
- E10, the scripts as they stand, passes the clock check at fast and typical and fails at slow on register skew alone:
  0.393 ns against 0.35 ns. The stronger channel taps mended bank 4's slew (154 to 130 ps at typical), and the
  latest register moved from 3.332 to 3.361 ns; the taps are hung after the balancing, whose branch means end
  within 0.145 ns, and the rest is spread inside branches.
- Also unmet in E10: hold -0.04 ns (TNS -0.12 ns) at fast on placement parasitics after repair; 568 balancing
  buffers and 3.17 ns of insertion, 0.10 ns over E0.
