Design review
=============

The implementation plan was reviewed before design work by reading it against the requirements and working concrete
cases through it. A second reading of the plan and the requirements found four more cases (R2-1 to R2-4). Each row
gives the failing case, its severity, the fix, and the test or run that shows the fault absent, with its state at the
commit that the README names. The snapshot-buffer loop figure leaves out waits on the other entry (specification,
section "Pipeline and throughput"); measured from the first write it reads 595 cycles at start-up.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Ring full: gather frees slot s, ingest refills it and its ring word with detection n+128, and the result of
       n reads the ring word and reports the ID of n+128.
     - high
     - The descriptor is read once, at gather. ID and Doppler bin travel with the snapshot-buffer entry (tag).
     - Bench run ``test=backpressure``: ``res_ready`` low for 5,000 cycles with the detector ahead, then random;
       every ID and Doppler field compared with the model in order. Passes.
   * - DR-2
     - Butterflies use all four bank ports in blocks, so a descriptor waits 64 to 192 cycles and a burst overruns a
       single holding register.
     - high
     - Ring in FFT bank 0 words 128 to 255, written in free cycles from a 16-entry queue; two descriptors prefetched;
       wait bound 256 cycles.
     - Bench run ``test=burst`` (128 detections at line rate); RTL assertions on queue overflow and wait; figure
       ``desc_wait_max``. Passes; 65 cycles at most.
   * - DR-3
     - Two snapshot-buffer entries must carry gather, beam and refine within 512 cycles; 486 planned cycles and any
       gather wait give 275 cycles a detection.
     - high
     - Entry freed at refine's last element read (bound 480 cycles); descriptors prefetched.
     - Figures ``snapbuf_loop_cycles`` (every run) and ``cycles_per_detection`` (``test=workload``); RTL assertion on
       the loop bound. Passes; 430 and 222 cycles.
   * - DR-4
     - A radix-2 divider takes 32 cycles for two quotients, so an iteration takes 83 cycles.
     - high
     - Radix-4 divider, both quotients within 16 cycles, saturating on a singular or tiny determinant.
     - Figure ``newton_iter_cycles`` in every run (limit 68); ``test=edges`` singular cases; placed timing of the
       divider at the slow corner. 65 cycles; singular cases pass; the divider is not among the failing placed paths.
   * - DR-5
     - Store channels of 60 um with 40 um halos leave no rows, so capture flops move to the channel mouth and read
       data runs about 795 um.
     - high
     - Column flush with the west and north core edges; 10 um halo on the channel side. Global routing later
       showed the channels short of east-west tracks, so they are 100 um wide and hold only their pair's cells and
       the banks' tie cells (Runs, record R6).
     - Floorplan check of placeable rows in each channel (at least 26 um); capture flops in their channel after
       placement; no ``max_capacitance`` violation on read data. Rows 75.6 to 79.4 um (run P8); global route still
       overflows at the channel mouths (P9), so detailed routing and capacitance are not checked yet.
   * - DR-6
     - With two rotator lanes, table A has two masters without a rule, and table A by gather lies 2.3 mm from refine.
     - medium
     - Refine has priority on table A, gather retries; table A placed beside refine, under FFT bank 1 (placed
       centrally, it split refine's rotator across it, Runs, record R7).
     - Needed only with ``ROT_LANES`` = 2 (see the README for the lane count built); RTL assertion on the table wait. One lane is built, so the case does not arise.
   * - DR-7
     - Leaves built to a fanout of 8 leave no room for an ECO flop, and constant reserved bits vanish in synthesis.
     - medium
     - Leaves of at most 6 over refine, result and register block; a single result register; flops counted against
       the base netlist.
     - Post-tree leaf report ``scripts/clock_tree_check.tcl``: 387 leaves within 100 um of the step, estimate,
       result and status registers, the widest with 6 sinks (run P5). ECO sign-off ``frozen`` and ``electrical``
       not run yet.
   * - DR-8
     - Reset or clear in mid-detection shifts every later detection by a few beats.
     - high
     - ``snap_last`` closes a detection; framing errors discard the slot and set a sticky bit.
     - Bench runs ``test=framing``, ``test=reset`` and ``test=clear`` (reset and clear before each beat position);
       model unit tests of the framing rules. Pass.
   * - DR-9
     - An outline sized from the plain netlist opens at 46.7% once scan flops replace plain ones.
     - medium
     - Outline sized from the scan-mapped cell area.
     - Utilization check over the L on the first placed database after scan replacement. 44.70% (run P3).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - failing case
     - severity
     - fix
     - test or run
   * - R2-1
     - With integer table points a residual Doppler of 0.08 bin moves the last TX slot by only 0.24 point, every
       iteration addresses the same table words, and the refiner adds the same step three times.
     - high
     - The phase keeps 12 fractional bits, and a first-order correction with 8 of them is applied to every table
       value. The azimuth keeps 16 fractional bits, because an azimuth step of 1/1024 bin is worth about 0.1 Doppler
       bin through the array geometry.
     - Model unit test: targets at +0.08 and -0.08 bin resolved within 0.03 bin. Passes. The bench compares the RTL with
       the model bit for bit on random residuals; no bench case places a target at exactly 0.08 bin.
   * - R2-2
     - The order of the 32 elements was not defined, and the bank-major stream suggests 4r+m where the array needs
       8m+r.
     - high
     - The element index is 8m+r, stated once in the specification and used by gather, beam, refine and the model.
     - Model unit tests with plane waves on the 8m+r array; the integration notes state the antenna geometry assumed. Pass.
   * - R2-3
     - After an early ``snap_last`` ingest resynchronized on the next ``snap_last`` and so dropped the good detection
       that followed.
     - medium
     - An early ``snap_last`` starts a new detection on the next beat; only a missing ``snap_last`` resynchronizes.
     - Model unit tests of each framing rule; bench run ``test=framing``. Pass.
   * - R2-4
     - With both later revisions the convergence flag could test the step register, which holds the unclamped or
       zero step rather than the one applied.
     - medium
     - The base holds step, gradient, Hessian and determinant until the result register loads, and the convergence
       flag compares the step that the step limit selected and clamped.
     - Base: RTL requirement on sd_newton. The revisions are not built yet.

Closure findings
----------------

A reading of the first whole sign-off run (P18) and of the flow behind it found the classes C-1 to C-9. The reset
and power grid changes that followed were read again against the requirements alone (R3-1 to R3-4), and so was
the clock tree section of the plan after the changes of run P27 (R4-1 to R4-5). Runs, records R9, R10 and R17,
give the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - failing case
     - severity
     - fix
     - test or run
   * - C-1
     - The tree is built stock and edited afterwards: register skew 0.70 ns and insertion 3.07 ns at slow (P19),
       the gather's coefficient registers launched 1.05 ns after the product registers capture, store-pair
       drivers with 16 leaves, 341 ps of clock slew on three capture registers.
     - high
     - The coefficient gate on the product gate's net, fanout splits and far-sink buffers moved into the tree stage,
       ahead of its repair. A designed tree (gates at their registers, balanced through the gates, SRAM lead built
       in) is not built yet.
     - ``make clock-check`` on P21's tree: register skew 0.772 ns, against 0.35 ns: open. SRAM lead 0.686 ns, widest
       leaf 8, 6 near the revision registers: pass. Designed tree (Runs, record R11): skew 0.393 ns, not yet in
       the flow.
   * - C-2
     - Repair skipped on global-route parasitics, so detailed routing started at -1.21 ns and the route repair
       sized changed nets on wire-load models (``EST-0027``).
     - high
     - Repair after the tree and at global route; a stage whose log prints ``EST-0027`` fails
       (``flow/record_run.py``, seen to fail on a log that prints it).
     - P21 after the tree: -0.076 ns. Repair at global route not reached (global routing does not finish).
   * - C-3
     - The flow's final report read -0.53 ns where sign-off read -1.04 ns: platform cut resistances of 2 ohm and
       nominal capacitance.
     - medium
     - ``flow/parasitics.tcl`` (cut resistances of the technology LEF, capacitance 1.12 at slow and 0.88 at fast);
       ``make -f Makefile.flow final-timing`` extracts the finished block as sign-off does. The fast corner of the
       route repair's extraction was 0.79 of nominal (``adjust_rc`` scales the extracted values) and is now 0.88.
     - Comparison with sign-off not made yet: no routed database since the change.
   * - C-4
     - One 7,187-pin reset net from ``u_reset_core`` built of ``sg13g2_buf_1`` chains: recovery -0.87 ns (P18).
     - high
     - A release register for each unit; the core domain leaves reset three or four ``clk_core`` edges after
       ``rst_n`` rises (specification, section "Reset").
     - Bench (every reset run) passes on the RTL; P21's netlist holds 10 release nets, the largest 2,125 pins.
       Recovery not timed on a routed database yet.
   * - C-5
     - The first Metal5 strap of each memory grid lay 4 um inside the pin edge: 6 shorts and an LVS short (P18).
     - high
     - Straps 12 um or more from the pin edge; memory interiors closed to global routing beyond the pin row.
     - Floorplan check fails on a supply shape in the band (12 findings on P19, pass on P21). Global routing still
       overflows: 52 in P21b, 4 in P22 with 110 um channels: open.
   * - C-6
     - SRAM inputs behind far drivers (``A_MEN`` of bank 5 at 1.55 ns) and read data on 102 fF.
     - medium
     - A buffer beside every memory input with a driver over 60 um away and every read-data pin with a load over
       150 um away (``flow/sram_pins.tcl``).
     - 824 and 360 buffers on P21; electrical check not run since.
   * - C-7
     - ``u_newton`` carry-save registers on 370 fF (``sum_a[28]``, ``carry_q[29]`` of the multiplier).
     - medium
     - Repair on global-route parasitics with 10% capacitance margin; the registers fan out to the partial-product
       logic, which repair buffers.
     - Not reached in P21.
   * - C-8
     - Hold -0.21 ns on the store pairs' scan inputs at fast.
     - medium
     - Hold repair after the tree and at global route at both corners. The kit has one fast view of its SRAMs,
       ``fast_1p32V_m55C``, and both the flow and sign-off's fast corner read it.
     - P21 after the tree: +0.031 ns (316 buffers); sign-off not run since.
   * - C-9
     - The pending list had nine stale rows after P18.
     - low
     - Rows are rewritten after each whole run.
     - ``signoff/pending`` holds P18's misses only; rewritten to P23's four misses after its run (record R15).
   * - C-10
     - Core grid via stacks under the TopMetal1 strap nearest a store channel's mouth take the Metal3 and Metal5
       tracks where the channel's demand peaks: 4 units of global-route overflow in P22.
     - medium
     - Channel rails fed at every second strap, none at the strap nearest the mouth.
     - P23 and P25: global routing with 0 overflow (records R13, R14).
   * - C-11
     - Setup repair strings 22 to 54 single-load rebuffer cells in series, and buffer removal is skipped, so repair
       at global route stalls (-1.455 ns on the divider, P23).
     - high
     - Chains of three or more removed after each repair, then setup repaired without buffering.
     - P23: tree stage 0.000 ns, sign-off -0.115 ns on one endpoint (record R15).
   * - C-12
     - Generic synthesis rewrites the divider's parallel-prefix subtracts into ripple chains (4.64 ns unloaded,
       -0.64 ns at global route).
     - high
     - Dividers mapped ahead of generic synthesis with Brent-Kung carries, proved equal to the RTL.
     - P25: 2.62 ns unloaded, -0.57 ns and TNS -14.1 ns at global route (record R14). P26 signed off with no
       divider path among its misses (record R16).
   * - C-13
     - The reset pin's input delay counted from the mean clock arrival eats its latency-free bound of one period
       (-0.42 ns at 3.03 ns of insertion).
     - medium
     - The pin's 3.65 ns given without the mean clock arrival.
     - P26 sign-off: recovery and the reset pin pass (record R16).
   * - C-14
     - Scan chain 7 ends on a ``clk_csr`` register, so ``scan_out[7]`` carries register-clock data in functional mode.
     - medium
     - Chain ends kept out of the ``clk_csr`` front end.
     - P23 sign-off fails ``crossings`` (record R15); P26 passes it (record R16).
   * - C-15
     - A clock gate with one load sits 660 um from the tree buffer that clocks it: 215 ps of clock slew at typical
       on ``u_ingest/u_data_gate/u_cell`` (P24).
     - medium
     - Far-sink buffers also serve clock gates, halfway to them when they are over 500 um away.
     - P26: clock slew at most 146 ps on the flow's estimates; sign-off reads 151.9 ps on 3 register pins at
       typical, which stay open (record R16).
   * - C-16
     - Route repair finds capacitance misses on the extracted wires, but ``repair_design`` estimates a changed net
       again from placement and leaves the driver (P23: 330 fF and 312 fF against 300 fF).
     - medium
     - Drivers over their limit on the extracted wires are sized up to their cell's next strength first.
     - P26: 4 registers sized up, ``electrical`` passes (record R16).
   * - C-17
     - In ``shift`` the ``csr_`` inputs are timed on ``clk_core`` from the mean register arrival, while the
       front-end registers are clocked 0.34 ns later through the test clock mux; the flow SDC times those ports on
       ``clk_csr`` only, so no stage repairs their hold (P26: -0.423 ns at slow, -0.228 ns at fast).
     - high
     - The flow SDC gives those ports 0.0 ns of hold against the mean ``clk_core`` arrival, as shift does, with
       no setup relation on that clock.
     - P27 sign-off: shift-mode hold passes at every corner (record R17).
   * - C-18
     - The route repair's reroute of 258 nets left the path from ``u_gather/read`` to the store banks' ``A_ADDR``
       at -0.296 ns, where the repair had read 0.00 ns on its estimates.
     - high
     - A route ECO stage after the route repair: two passes of extraction, sizing of the drivers on paths within
       0.05 ns of failing to stronger cells of their family where the total negative slack falls, and a reroute
       of their nets (on P26's database: -0.296 ns to +0.006 ns after two passes). On P27 the reroute of the
       first pass's cells took -0.06 ns to -0.09 ns, and the gather derotator's product path stayed at
       -0.072 ns; row C-23 gives its cause and fix.
     - P27 sign-off (record R17); P28 (record R18).
   * - C-19
     - The ECO stage hangs ECO 1's register copy on the nearest leaf, ``clknet_leaf_184_clk_core_regs``, which
       already has the 6 sinks that a revision-register leaf allows (P26: 7 after ECO 1).
     - medium
     - A new register joins only a leaf with fewer than 6 sinks, and the stage fails on a leaf past 6.
     - ECO 1 on P26 again (record R17).
   * - C-20
     - The tree builder feeds six store-address leaves from the register tree over 1,000 to 1,450 um of wire
       through a repeater (P26: ``clknet_leaf_3_clk_core_regs`` at 3.215 ns at slow, 0.23 ns after most leaves,
       launching the ``u_gather/read`` path that missed setup; register skew 0.369 ns).
     - high
     - A leaf fed over more than 400 um moves to the nearest net of its branch within 400 um whose clock is
       0.10 ns earlier, and early leaves get a second padding pass.
     - P27: three leaves moved 149 to 212 um; register skew 0.296 ns at slow on the routed database, and the
       clock check passes at every corner (record R17).
   * - C-21
     - One far-sink buffer sits between two groups of registers 500 um apart and drives both over long wires
       (P26: 151.9 ps at typical on ``u_fft/u_peak/best_bin_q``).
     - medium
     - Far sinks are grouped within 200 um of one another, one buffer a group.
     - P27 sign-off: clock-pin slew passes (record R17).
   * - C-22
     - A ``sg13g2_nand4_1`` drives 147 fF of extracted wire, 2.62 ns of slew at slow against 2.507 ns
       (P27: ``u_fft/twiddle_index[4]``); the route repair sizes up drivers over their capacitance limit only.
     - medium
     - The route ECO stage reads the slew and capacitance violators on its extracted wires. A driver takes the
       next stronger cell of its family, and one without a stronger cell gets an ``sg13g2_buf_8`` beside it that
       takes over its loads (P28: ``electrical_buffer_0`` for ``u_fft/_882_``).
     - P27 sign-off (record R17); P28 sign-off (record R18).
   * - C-23
     - Sizing cannot shorten a path whose delay is a weak cell without a stronger size driving a long wire to a
       repeater placed at the far end (P27: ``u_gather/_09766_``, ``sg13g2_xnor2_1``, 0.575 ns into 230 um of
       wire to ``u_gather/place28906``, ``sg13g2_buf_8``, beside ``u_gather/qs_q[24]``).
     - high
     - On a path within 0.05 ns of failing, the route ECO stage moves a buffer that is the only load of a weaker
       driver more than 60 um away to that driver, and the reroute legalizes it. Sizing skips such a path in the
       same pass, since its parasitics are stale.
     - P28: the worst setup slack went from -0.06 ns to +0.06 ns after one pass (record R18).
   * - C-24
     - ECO 1's patch rebuilt the upper bits of both estimate adders (13 register inputs, 207 cells), because the
       revision's synthesis, seeing clamped steps whose upper bits are equal, built those bits differently. The
       rebuilt bits hang behind the base adders' carries and the patch's own logic, and the P26 revision missed
       setup on the update path by 0.66 ns.
     - high
     - The patch derivation compares a point beyond a changed module cut a second time, with the cut carrying
       its revised value in both netlists, so that the reference's own cells beyond the cut are kept where they
       compute the revised function. The step limit clamps each candidate step on its own and picks between them
       with the singular register just ahead of the adders.
     - ECO 1 on P27 and P28: 118 patch cells, only the adders' step inputs rewired (record R18).
   * - C-25
     - ECO 1's synthesis merged the singular register's pick into the clamps, so the copy of ``singular_q`` passed
       five patch gates (one an ``sg13g2_inv_1`` on 96 fF) on the way to the Doppler estimate adder: -0.316 ns at
       slow in the trial sign-off of the revision on P28.
     - high
     - The clamped candidates and the pick are kept nets in the step limit patch, so the pick is one multiplexer
       level behind ``singular_q``, which then has 3 patch loads and needs no copy.
     - ECO 1 on P28 again (record R19): no path from ``singular_q`` among the worst; the patch's repair reads
       -0.225 ns in place of -0.391 ns.
   * - C-26
     - ECO 1's gradient clamp reads ``gb`` about 700 um from the Doppler estimate adder through gates that have no
       stronger size (``sg13g2_nand3_1``, ``sg13g2_nand3b_1``, ``sg13g2_o21ai_1``): -0.213 ns at slow on the
       sign-off extraction after both route ECO passes. Repair on placement estimates did not improve it, with or
       without the base's own misses left out of setup.
     - high
     - The gradient registers load 16 cycles and the azimuth step register 2 cycles before the update, so their
       paths to the estimate registers have two cycles (``eco/update_path.sdc``). ``sd_newton`` asserts on every
       such load that no update follows in the next cycle.
     - The ECO bench passes with the assertion, and fails in every run on it when the azimuth step loads a cycle
       later. Update path +0.052 ns at slow in E3's sign-off (record R19).
   * - C-27
     - ECO 2's patch took the ``res_ready`` port's own net for a load, so the port met logic with no buffer between
       (trial sign-off of the revision on P28, electrical).
     - medium
     - A patch load never takes an input port's own net. Where the port has no buffer (``res_ready``, whose base
       load is a hold delay cell), the stage puts one at the pin for the patch's loads.
     - E2 failed on the port once more, with the buffer rule alone; E3's sign-off passes electrical and setup on
       ``res_ready`` (+0.046 ns; record R19).
   * - C-28
     - A route ECO pass that changes nothing leaves the Metal5 obstructions that its global route setup closes over
       the memories in the database (trial ECO revision on P28: 10 Metal5 spacing and 16 short violations against
       them in sign-off's routing check).
     - high
     - With nothing to change, the pass removes them before the fill goes back.
     - E2 and E3: both passes of ECO 2 changed nothing, removed the 12 obstructions, and sign-off's routing check
       passes (record R19).
   * - C-29
     - The update path figure came from the flow's own ``6_final.spef``, which read ECO 1's update path at
       -0.000 ns where the trial sign-off read -0.316 ns.
     - medium
     - ``make eco-slack`` times the path on the extraction with sign-off's conventions (``flow/final_timing.tcl``).
     - E3: +0.052 ns, as sign-off's timing report reads for the same path (record R19).
   * - C-30
     - The final-netlist comparison left 8 to 10 of the butterfly's product bits undecided at 20 s a query (ECO 1's
       check and ECO 2's derivation on P28), and ECO 2's patch rebuilt them.
     - medium
     - Comparisons against a final netlist give each query 600 s.
     - ECO 1's check on P28: all 911 compared points proved; E3: 915 and 1,024 points proved, and ECO 2's patch
       touches no butterfly bit (record R19).
   * - C-31
     - Gather's derotator forms each 16 x 17 product in one cycle, so its closure rests on placement. A netlist
       that differs from P33's by one gate placed it worse: -1.13 ns after global route's repair, with 76 failing
       endpoints (P34, the layout of the ingest mend), where P33 read -0.74 ns and closed only after a route ECO
       move.
     - high
     - Each product is registered as two halves split at coefficient bit 8, and the sums add the four halves, so
       every output stays as it was cycle for cycle.
     - Trial at the same flow: -0.24 ns at placement, -0.118 ns with 10 endpoints after global route's first repair
       pass, worst path in the FFT butterfly (Runs, record R24). P35 carries it to sign-off.
   * - C-32
     - The repair wrapper removes every run of three or more single-load rebuffer cells and repairs again without
       new buffers. A run that is a row of repeaters on a long wire would leave a weak driver on the whole wire.
       The trial of C-31 was read as such a case (``u_newton/u_accumulate/_3663_``, ``sg13g2_o21ai_1``, 130 fF,
       -1.44 ns at global route), but its loads lie within 30 um: global route counts every segment of the removed
       cells' nets on the merged net, and extraction after detailed routing reads 3.9 fF.
     - low
     - A run is removed only where its stages lie less than 50 um apart on average, as the divider's delay chains
       of P23 do. In P35 this keeps no run. Global route's slack after a removal is read as an estimate only.
     - P35: the same 46 cells removed, -1.444 ns at global route, -0.71 ns after extraction and +0.040 ns after the
       route repair (Runs, record R24).
   * - C-33
     - The route ECO sized only the drivers that ``report_check_types -violators`` named. On P35 it named none,
       while the same parasitics gave ``u_store/gen_pair[0].u_pair/capture_q`` (``sg13g2_sdfrbpq_1``) 300.19 fF
       against 300 fF, and sign-off failed ``electrical`` at 300.2 fF.
     - medium
     - After the violators, the worst pin of each kind is taken from the full report, and its driver is sized up
       or buffered until every pin keeps 1% of its slew and capacitance limits (``828a5d4``).
     - On P35's final database the rule sized that driver up to ``sg13g2_sdfrbpq_2`` and left 1.9% on the next
       pin. P35 with the rule (Runs, record R24).
   * - C-34
     - The global router took ``u_ingest/data_clk``, the gated clock of the store write registers, from the gate
       460 um west to the die edge and back (107 fF). The gate has no stronger size, and its output slew was
       0.78 ns at slow, so the store write registers behind it were clocked up to 0.72 ns after the mean clock
       arrival, and 53 of the 209 port registers lay outside sign-off's port skew window of 0.5 ns.
     - high
     - The route ECO puts an ``sg13g2_buf_8`` beside any clock gate whose output slew exceeds 0.4 ns (one gate on
       P35; the next read 0.30 ns). The cause is in the tree: the branch's first buffers lay in channel 0, above
       bank 0, while the gate and its registers lie under the column. The tree stage now moves a clock buffer
       left inside the store column, with all its loads outside it, to those loads.
     - P35 with the route ECO rule alone (Runs, record R24): sign-off's port skew 0.216 ns at slow, but the clock
       check's register skew on placement estimates misses, 0.402 ns against 0.35 ns. P36 with the tree step
       (records R25 and R26): the branch stays under the column, the gate's output slew is under 0.30 ns, and on
       both revisions the clock check passes (0.339 ns at slow on placement estimates, port registers within
       0.233 ns of the mean) and sign-off's port skew is 0.210 ns at most.
   * - C-35
     - The project's clock tree check estimated the routed database's wires from placement, so it kept the port
       registers within 0.13 ns of the mean on P35 while sign-off read 0.72 ns.
     - medium
     - On a routed database the check reads the flow's extracted ``6_final.spef`` and stops when none is given.
     - On P35's database before the route ECO rules the check fails: a port register 0.660 ns from the mean and
       register skew 0.873 ns at slow (Runs, record R24).
   * - R3-1
     - The 10 release registers have equal inputs; a flat synthesis merges them into one that drives every reset pin.
     - high
     - None needed in this flow: synthesis keeps the module hierarchy (``SYNTH_HIERARCHICAL``).
     - P21's synthesized netlist: 10 release registers on 10 nets.
   * - R3-2
     - A reset asserted during a table write changes the table's inputs inside its setup window.
     - medium
     - The specification requires the tables to be loaded again after such a reset.
     - Specification, section "Reset". No simulation with timing checks.
   * - R3-3
     - The release latency was stated as exact, but an asynchronous rise can miss the first edge.
     - low
     - Three or four ``clk_core`` edges, two or three ``clk_csr`` edges.
     - Specification, section "Reset"; the bench's reset runs pass with the three-edge release. No run covers the
       fourth edge.
   * - R3-4
     - The specification named only the synchronizers as bypassed in test mode.
     - low
     - The release registers are named too.
     - Specification, sections "Reset" and "Scan and clock gating".
   * - R4-1
     - A step after the fanout split (leaf move, SRAM tap) adds a load to a net that already has 8.
     - high
     - Both steps take only nets with fewer than 8 loads, and the leaf move takes no net that drives registers,
       so a leaf near the revision registers never gains a load.
     - The clock check counts every load of every clock net (widest fanout 8 in P27).
   * - R4-2
     - The late store-address leaves have no net of their branch within 400 um, so the move rule cannot help them,
       and a neighbouring leaf's register net would pass the 0.10 ns test with little gain.
     - high
     - The move takes any earlier buffered net of the branch that drives no register, which the far-sink and
       gate nets near the store column provide.
     - P27's tree (record R17): the three late leaves moved 149 to 212 um.
   * - R4-3
     - A spread of 0.35 ns keeps a register within 0.175 ns of the mean only if the mean is centred; one port
       register can lie 0.32 ns from it.
     - medium
     - The plan no longer derives the port window from the spread; the check holds the port registers within
       0.30 ns of the mean apart.
     - The clock check's port-register figure (P27, record R17).
   * - R4-4
     - Leaves are reserved near the revision registers by distance, not behind the gate whose enable the new
       flop needs.
     - medium
     - None needed: the ECO stage hangs each new register on a leaf of its original register's own gate or root,
       found through buffers only.
     - ECO 1 on P26 (records R16 and R17).
   * - R4-5
     - No step holds a branch to 40 registers, so one pad ahead of a 512-register gate cannot even out its inside.
     - medium
     - None needed: the balance splits a branch of over 40 registers into its highest sub-branches of at most 40
       and pads each.
     - The clock check's spread on P27 (record R17).

Release review
--------------

Release 1.0 was read as a block's hand-off is read, against the requirements and the delivered records. Three
findings changed what the hand-off claims (H-1 to H-3). Runs, record R21, gives the runs. A later reading of release
1.0.1 found two faults in the design itself (H-4, H-5), which are mended in the RTL and the constraints and laid out
again (Runs, record R24).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - failing case
     - severity
     - fix
     - test or run
   * - H-1
     - The requirements freeze the power grid, but the revision's ``[frozen]`` check held only TopMetal1 and TopVia1.
       A layer there is compared wire by wire, so it cannot hold the Metal1 rails, the via stacks or the memories'
       Metal5 straps while the patches route signals on Metal1 to Metal5.
     - medium
     - ``make eco-supply-grid`` compares every special wire and via of VDD and VSS on every layer, and the supply
       pins, of ECO 1 and of the revision with the base's routed database, and fails on any shape added, removed,
       moved or resized. ``make signoff`` runs it in its ECO part.
     - ``make eco-supply-grid-bad``: a copy with one TopMetal1 strap moved by 2 um and one via removed fails (P32's
       floorplan database: 2 shapes removed, 1 added); an unreadable line stops the check. E4: ECO 1 and the
       revision keep all 76,611 of the base's supply shapes.
   * - H-2
     - Power (53.0 mW) and drop were averaged over the whole workload run, including 88.8 us of table loading before
       the first snapshot beat, while the requirements hold the drop at full-load activity.
     - medium
     - Both sign-off configurations count activity from ``load_start_ns`` to ``load_end_ns``, figures that the
       bench prints.
     - P32 (base) and E4 (revision): 67.04 and 67.00 mW at typical, static drop 0.118% on VSS and 0.102% on VDD
       (limit 3%); figures recorded in ``runs/signoff.csv``.
   * - H-3
     - The release had no record of a ``make signoff`` from an empty build folder at its commit; such a run took
       about 7 hours in series, longer than a working session.
     - low
     - ``make signoff`` runs its parts side by side with pinned thread counts: the ECO synthesis and ECO 1's patch
       beside the base flow, the base's own checks and sign-off beside the ECO stages, and the revision's checks
       beside each other.
     - P32 rebuilt the base from an empty build folder in 3 hours 4 minutes to P28's figures. The release run of
       the whole target is listed in the README.
   * - H-4
     - A misframed detection whose last beat is taken in the core cycle in which ``clear`` is high at ingest (a
       one-beat detection, or a fifth beat with ``snap_last``) is neither counted in ``DISCARDS`` nor flagged in
       ``STATUS`` bit 0, because the clear branch of the framing register loads its error flag with 0.
     - medium
     - The clear branch loads the error flag from that cycle's beat, as the other branch does.
     - The bench's clear run sweeps the last beat across a clearing ``CONTROL`` write, 36 trials. It fails on the
       RTL before the mend at the trials that meet the clear and passes after it, on both revisions.
   * - H-5
     - ``scan_en`` is held at 1 in shift and at 0 in functional mode by case analysis, so no sign-off mode times
       its tree to the scan select pins and clock gate test enables, and the delivered SDCs have the same hole.
     - medium
     - Shift mode leaves ``scan_en`` free and times it as data against its 10.0 ns port budget, for setup and
       hold, with the functional paths timed at 40.0 ns. The delivered shift SDC is written from it.
     - P34's sign-off of both revisions and the read-back of the delivered SDCs (README, open items).

Power review
------------

The plan's section "Power at full load" was read against the requirements alone before any change was made (P-1
to P-6). The fixes are in the plan; the trials that cover them come before the base is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - failing case
     - severity
     - fix
     - test or run
   * - P-1
     - The clock buffer trial reads an SRAM lead of 0.97 ns against the 0.6 to 1.0 ns window. The taps were not
       hung again, and a shift of 0.03 ns at routing would fail the window; address and write data lose up to
       0.22 ns.
     - high
     - After sizing, the taps are hung again at the net nearest 0.8 ns ahead, with a pad of their own where no net
       lies within 0.7 to 0.9 ns.
     - Q3's tree: SRAM lead 0.792 ns at slow, each tap's buffer sized so that its net's other loads keep their
       arrival. The routed database is not yet built.
   * - P-2
     - The sizing gain counts clock cells only. A leaf slew of 135 ps in place of 70 ps raises the registers' own
       clock-pin energy, which sign-off books as register power; a rise of 1.3% of it cancels the margin.
     - medium
     - The gain is read over every group on the trial database with the workload's activity.
     - Q3's tree with the workload's activity, every group: 49.8 mW against 66.8 mW for P32's tree (estimate,
       record R22).
   * - P-3
     - The sums under the measures table did not follow from its rows (10.5 to 11.4 mW for the first three).
     - medium
     - Recomputed with measure 2 counted after measure 1: 10.3 to 11.4 mW for the first three, 12.3 to 13.6 mW
       for all seven.
     - The plan's table.
   * - P-4
     - Removing 64 bank-0 writes at about 25 pJ each saves 1.0 mW, not the 1.2 mW stated.
     - medium
     - Stated as 1.0 to 1.2 mW.
     - The plan's table; the power run of the rebuilt base.
   * - P-5
     - Gating the free FFT registers also stops their leaves, whose power the buffer sizing already takes, so the
       two gains overlap by up to 0.6 mW.
     - medium
     - Measure 2 is counted after measure 1 (1.3 mW), and the sizing trial is repeated on the tree that follows
       the RTL measures.
     - Q1 to Q3 sized the tree of the changed RTL in the flow (record R22).
   * - P-6
     - Lesser points: the write-data gating needs 350 to 610 gates, not 160; the new gates need ``scan_en`` as
       their test enable; the revision's two flops join two leaves, so each leaf near the revision registers
       needs room for one more sink; the clock latency change moves the port budgets' reference.
     - low
     - Stated in the plan; the integration notes will give the new insertion delay.
     - The plan; Q3's clock check: 214 leaves near the revision registers, 6 sinks at most. The integration notes
       are not yet changed.
