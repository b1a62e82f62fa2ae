Senna-DOA implementation plan
=============================

Senna-DOA is built as one flat block in IHP SG13G2 with 12 of the kit's SRAM macros. This document derives the
pipeline schedule, the floorplan, the clocking and the power grid from the functional specification and the block's
targets. Figures name the run that made them, as listed in the run table (Runs).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock
     - 7.30 ns (137 MHz) at slow, 1.08 V, 125 C; hold also at fast, 1.32 V, -40 C
   * - register clock
     - 20.0 ns (50 MHz), asynchronous to the core clock
   * - uncertainty
     - 0.22 ns setup, 0.05 ns hold, every clock and mode
   * - derate
     - 5% early and late on cells and nets
   * - throughput
     - one detection per 256 core cycles
   * - refiner iteration
     - at most 68 cycles, estimate to estimate
   * - modes
     - functional; scan shift at 25 MHz (40.0 ns) on 8 chains
   * - outline
     - L-shaped, square bounding box with a north-east notch of 40% of the width by 45% of the height
   * - utilization
     - 45% at the start, scan-mapped cell area plus macro area over the L
   * - layers
     - signals on Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 left to the SoC
   * - static drop
     - 3% of the supply per rail at full-load activity

Pipeline
--------

A detection passes ingest, gather, beam, refine and result. Stages hand over through registers and never stall a
neighbour in the middle of a detection.

.. list-table:: Stage schedule (unit benches in tests/units; rates from bench run ``test=workload``)
   :header-rows: 1

   * - stage
     - unit
     - cycles per detection
   * - ingest
     - ``sd_ingest``
     - 16 beats, plus a cycle for each gather read that meets a write
   * - gather
     - ``sd_gather``
     - 39 from taking the descriptor to the last snapshot-buffer write
   * - beam
     - ``sd_fft``
     - 232 from taking the entry to the peak (6 stages of 32 butterflies, 6 cycles of drain each); a new entry every
       222 cycles
   * - refine
     - ``sd_newton``
     - 65 per iteration (32 element cycles, 7 of pipeline, 10 of scaling and products, 15 of division and update);
       196 from peak to result with three iterations
   * - result
     - ``sd_result``
     - 1

The slowest stage is the beam unit, so the block sustains one detection every 222 cycles (bench figure
``cycles_per_detection``), 34 cycles inside the 256-cycle budget. The snapshot buffer's two entries carry one
detection each; the loop figure, which leaves out waits on the other entry, reads 430 cycles of the 480 allowed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - size (um)
   * - snapshot store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - 784.48 x 118.78
   * - FFT banks and descriptor ring
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
   * - sine and cosine tables
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 416.64 x 118.78

The macros cover 1.037 mm2. Clock to read data is 5.2 ns at the slow corner, so every read lands in a flip-flop at
the macro's pins with no logic before it. The wrappers tie the BIST pins off, ``A_DLY`` and ``B_DLY`` to 1 and the
bit masks to all ones.

Floorplan
---------

The outline is sized at synthesis from the scan-mapped cell area (every flip-flop counted as its scan twin, review
item DR-9) plus the macro area at 45% utilization over the L. ``flow/outline.py`` computes the side S from the
synthesis report. The L's core area is ``S^2 (1 - 0.4 x 0.45) = 0.82 S^2``.

* The die is square. The notch (x 0.6S to S, y 0.55S to S) is closed by a hard placement blockage and routing
  obstructions on every layer, and holds no row, strap or pin.
* Store column: the 8 store banks lie flush with the west and north core edges in 4 facing pairs, lower bank pins up,
  upper bank pins down, around a 110 um channel (100 um up to run P21); pairs lie 20 um apart. The channel side has a 10 um halo, which leaves
  80 um of rows for each pair's 128 capture flip-flops, its 4:1 selection (``gen_pair[p].u_pair``) and the banks'
  412 tie cells. The plan's 60 um channel gave the rows that review item DR-5 asks for, but global routing found it
  short of east-west tracks (run P8), since every wire of a pair leaves through its channel.
* Each channel belongs to its pair. A soft placement blockage keeps other logic out of it during global placement,
  because a net between two channels could only cross the banks on Metal5, which runs east-west. The pair's cells
  are moved into the channel before detailed placement.
* Address, write data and enables reach the banks of several channels. Each such net gets one buffer for each
  channel, placed 12 um east of the channel's mouth, so that the net runs north in the gather strip and enters the
  channels along their rows (182 nets, 364 buffers).
* Gather sits east of the column's channel mouths; ingest in the south-west under the column, with the ``snap_``
  pins on the west edge below it.
* The two FFT banks lie under the notch, flush with the east core edge, facing each other across a 420 um band for
  the butterfly, capture and peak search. The band holds their 0.14 mm2 of cells at the placer's 60% density over
  the banks' 703 um width, inside the two 40 um pin-edge keep-outs. Bank 0 is flush with the notch's south edge.
* Refine is in the south-east, between table A, which lies under FFT bank 1 flush with the east edge with its pins
  down, and table B, flush with the east edge, pins up. Result, snapshot buffer and register block lie between
  gather and refine by the south edge. ``res_``, ``csr_``,
  clock, reset and scan pins are on the south edge.

Clocks and modes
----------------

* ``clk_core`` and ``clk_csr`` are asynchronous. The register port crossing has two 2-flop synchronizers (request
  into ``clk_core``, acknowledge back); address, write data and read data are held and qualified by them. Each
  crossing is bounded by ``set_max_delay -ignore_clock_latency 7.30`` with no hold check.
* Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``).
* Shift mode holds ``test_mode`` at 1 by case analysis, runs ``clk_core`` at 40.0 ns and clocks the register
  block from ``clk_core`` through the test clock mux. ``scan_en`` is timed there as data, so that its tree to every
  scan select pin and clock gate test enable meets the 10.0 ns port budget for setup and hold, and the functional
  paths are timed with it at 40.0 ns. The flow times shift paths with the functional constraints and both test pins
  free, so that shift paths get hold repair.
* Clock gates (``sg13g2_slgcp_1``) sit in the RTL on every register bank with an enable; their test enable is
  ``scan_en``.

Reset
-----

* ``rst_n`` asserts every register asynchronously. ``u_reset_core`` and ``u_reset_csr`` release it through two
  flip-flops each, in their own clock domain.
* In the core domain the synchronized reset feeds one release register for each unit (``u_release_ingest`` to
  ``u_release_csr_core``, 10 in all), and each unit's registers take their reset from that register alone. The
  placer puts each release register among its unit's registers, so the largest reset net is one unit's (2,125
  pins in the snapshot buffer, 2,042 in refine) instead of the 7,187 pins that crossed the die in run P18 and
  missed recovery by 0.87 ns.
* Every release register samples the same synchronized reset, so every unit leaves reset on the same edge, three
  ``clk_core`` edges after ``rst_n`` rises. Separate synchronizers for each unit could resolve a late ``rst_n`` rise
  one cycle apart and release a unit before its neighbour.
* Recovery at a unit's registers is timed from the release register's clock, within one 7.30 ns cycle.
* ``test_mode`` bypasses the synchronizers and the release registers, so that scan controls every reset directly.

Clock tree
----------

* ``clk_core`` enters at the south edge. Before the tree is built, each clock gate moves to the centre of the
  registers that it drives, each pair of SRAM clock pins gets a tap buffer of its own, and the free registers in
  each store channel get a leaf at the channel's mouth.
* The tree builder clusters at most 6 sinks a leaf within 100 um, and at most 8 gates within 200 um, with a buffer
  every 200 um on the trunk. The kit's fanout limit of 8 binds every clock net.
* After the tree is built, nets over 8 loads are split, and registers and gates more than 250 um from their
  buffer get a buffer of their own for each group of such sinks within 200 um of one another.
* Leaves within 100 um of the step, estimate, result and status registers are split to at most 6 sinks, so that
  each flop that a later revision adds joins a leaf of the frozen tree (review item DR-7).
* The tree builder's delay buffers come out. A clock buffer inside the store column whose loads all lie outside it
  moves to the centre of its loads, out of the column, leaves first. A branch whose registers lie under the column
  otherwise keeps buffers in channel 0, and its wires run round bank 0 by the die edge (run P35, review row C-34).
  A leaf buffer fed over more than 400 um of wire then moves to the
  nearest net of its branch, within 400 um, whose clock arrives at least 0.10 ns earlier (run P26: store-address
  leaves 1,000 to 1,450 um from the register tree, 0.23 ns after most leaves at slow).
* The branches (the registers behind each gate, behind the register tree's root or a channel leaf, at most 40
  registers each) are timed at slow, and buffers ahead of each branch bring its mean arrival to that of the
  latest. Leaves still more than 0.10 ns early get pads of their own.
* Each SRAM tap hangs on the ungated net whose arrival puts its clock pins nearest 0.8 ns ahead of the mean
  register arrival at the slow corner. Read data (5.2 ns from the clock) gains that time, and address and write
  data give it up. The early clock also covers the macros' 0.39 ns input hold at the fast corner.
* The constraints are read again once the tree is built, so that port budgets count from the mean register
  arrival, and timing is repaired at both corners.
* ``clk_csr`` has its own small tree behind the test clock mux.
* The project's clock check holds the spread of register arrivals at slow to 0.35 ns on placement estimates, a
  figure of the tree's balance. The port registers are held within 0.30 ns of the mean arrival apart, as
  sign-off holds them, since a spread within 0.35 ns still lets one register lie 0.32 ns from a mean that the
  bulk of the registers sets. The check also holds the SRAM lead to 0.6 to 1.0 ns, every clock net to 8 loads,
  leaves to 8 sinks (6 near the revision registers) and clock-pin slew at typical to 150 ps.

Power
-----

Metal1 followpins and TopMetal1 vertical straps, each net every 75.6 um, form the block's grid and supply pins.
Metal5 carries only the macro grids: straps 2.0 um wide in VDD and VSS pairs every 28 um across each SRAM's Metal4
supply pins (VDD!, VDDARRAY!, VSS!). Every strap stays at least 12 um from the SRAM's pin edge, so that about 28
Metal5 tracks along the pin row stay free for the wires that reach the pins over the macro (run P18 had 6 shorts
where such wires crossed a strap 4 um inside the pin edge). Metal5 straps over the standard cells cover the other net's via stacks, and the grid generator then
stops (PDN-0179), so the plan's Metal5 straps are kept to the macros. The drop target is 3% of the supply per rail.

In the store channels the rails are fed at every second TopMetal1 strap of each net, 151.2 um apart, and not at the
strap nearest the mouth. Every channel wire runs east-west to the mouth on Metal3 and Metal5, and a via stack takes
those layers' tracks for the strap's width: global routing of run P22 overflowed by 4 units under the VDD strap at
x 758 um, and run P23, with the stacks thinned, had none.

For 200 mW (150 mA a rail, up to 0.4 A/mm2 where cells are packed to 65%), a Metal1 rail of 0.307 ohm/um between
TopMetal1 straps 75.6 um apart drops 0.66 mV, a 57 um dead end at the core edge 1.5 mV and the via stack 2.7 mV,
about a seventh of the 36 mV budget. A store channel rail fed every 151.2 um drops four times the rail share, 2.6 mV at that density. The flow's check at placement (run P3) reads 0.51% on VDD with a uniform
activity of 0.2. With activity propagated from the inputs it read 403 mW and a 10.4% hot spot at the FFT butterfly
by the east core edge. The workload's activity at sign-off decides which estimate holds. It needs extracted parasitics, so it waits
for detailed routing. On the placed database of run P10 the flow's check reads 184 mW and 0.56% on VSS at the fast
corner with uniform activity.

Power at full load
------------------

Power is taken at typical over the workload run's loaded span, from the first snapshot beat to the last result
(one detection every 222 cycles), as sign-off reads it. Run P32 reads 67.04 mW there. The next revision of the
base aims at 15% less, 56.98 mW or below, with the same function, pins, outline, memories and throughput. Figures
below come from P32's sign-off power table, split by ``scripts/power_split.py`` over the clock-network list of
``scripts/clock_network_list.tcl``. Sign-off counts every cell whose output carries a clock as clock power, so
clock wires and the register clock-pin load are clock power, while each register's own clock-pin energy is
register power.

.. list-table:: Power by unit and kind, mW (P32)
   :header-rows: 1

   * - unit
     - clock cells
     - registers
     - combinational
     - SRAM
     - total
   * - ``u_fft``
     - 0.05
     - 7.12
     - 6.21
     - 10.99
     - 24.37
   * - top level (the tree builder's buffers, pads and shared trunk; port buffers)
     - 16.38
     - 0
     - 0.60
     - 0
     - 16.98
   * - ``u_newton``
     - 0.23
     - 6.10
     - 7.72
     - 0
     - 14.06
   * - ``u_snapbuf``
     - 0.44
     - 1.08
     - 2.67
     - 0
     - 4.19
   * - ``u_sincos``
     - 0.05
     - 0.50
     - 0.12
     - 1.66
     - 2.32
   * - ``u_store``
     - 0.04
     - 0.08
     - 0.45
     - 1.74
     - 2.31
   * - ``u_gather``
     - 0.10
     - 0.60
     - 0.75
     - 0
     - 1.45
   * - other units
     - 0.22
     - 1.04
     - 0.10
     - 0
     - 1.36
   * - block
     - 17.52
     - 16.52
     - 18.62
     - 14.39
     - 67.04

Clock network
~~~~~~~~~~~~~

* The tree has 3,257 cells: 682 trunk buffers, 1,633 leaves, 8 SRAM taps, 523 balancing pads, 262 dummy loads, 148
  clock gates and the test clock mux. The tree builder used ``sg13g2_buf_16`` at every level, so a leaf of 6
  registers has an output slew of 70 ps or less at typical, where 150 ps is allowed.
* Leaves draw 8.39 mW, trunk 6.44 mW, pads 1.71 mW, dummy loads 0.41 mW, gates 0.36 mW and taps 0.21 mW. A free
  ``buf_16`` leaf takes 26 uW, of which 20 uW is its own internal power.
* 11.76 mW is on the free tree and 5.76 mW behind the gates. The 189 free leaves sit at level 19, behind 10 pads
  each, because the gated branches are 2 to 4 levels deeper.
* The gates stop 76.0% of the register clock edges over the loaded span (edges of every register over every root
  clock edge). The 1,027 free ``clk_core`` registers (738 of them in ``u_fft``) take 14.4% of those edges and draw
  8.19 mW; the 6,163 gated registers take the other 9.6% and draw 8.32 mW.

Memories
~~~~~~~~

* FFT bank 1 draws 5.98 mW and bank 0 5.01 mW, table B 1.56 mW, table A 0.09 mW and each store bank 0.22 mW. The
  report gives one figure for each macro, not one for each port.
* Per detection, bank 0 takes 65 reads and 97 writes on port A and 64 reads and 96 writes on port B, and bank 1 96
  reads and 96 writes on each port (counts from the bench's workload run on the RTL). Stage 5's 64 writes to bank 0
  are overwritten by stage 1 of the next detection before any read.
* Every wrapper ties the read enable to the inverse of the write enable, so an idle macro with its read enable high
  is charged about 0.3 pJ a clock by the kit's model.

Measures
~~~~~~~~

Gains are estimates from P32's table and the kit's typical Liberty; only a sign-off run of the rebuilt block
measures them. 15% of 67.04 mW is 10.06 mW. The measures below are not in the current RTL and flow: they were built
to the clock tree and global route at commit ``2832b13`` (runs Q1 to Q3) and taken out again until their base is
closed.

.. list-table::
   :header-rows: 1

   * - measure
     - expected gain
     - cost and risk
   * - Clock buffers sized for their loads after the tree is built: leaves to the smallest buffer (``buf_2`` or
       more, ``buf_4`` near the revision registers) within 0.205 ns at slow (about 135 ps at typical), trunk
       behind the gates and free trunk to ``buf_4`` or more within 0.115 ns; then the branches are balanced again
       and the SRAM taps hung again, each at the net nearest 0.8 ns ahead, that net's buffer sized up until its
       other loads arrive as before the tap
     - 8.0 to 8.9 mW of clock cells (5.7 mW of it on the free tree as it is now)
     - insertion delay +0.53 ns and skew 0.235 ns at slow in a trial on the clock-tree database, whose SRAM lead of
       0.97 ns (taps not hung again) leaves no margin to 1.0 ns; gate-enable setup 0.24 ns worse; a slower leaf
       slew raises the registers' own clock-pin energy, so the gain is read over every group; leaves near the
       revision registers sized for one more sink, since ECO 2's two flops join two different leaves
   * - The free ``u_fft`` registers (701 bits: butterfly operands, products, results, powers, peak candidates,
       snapshot sample, step fields) behind about 10 gates enabled by their stage's registered valid bit
     - 1.3 mW after the clock buffers are sized (2.1 mW with today's leaves, whose power the gates would also stop)
     - new gates join the hand-built tree with ``scan_en`` as their test enable; enables from registers only; an
       assertion on each enable, since no output shows it
   * - No bank-0 access for stage 5's writes; ring arbitration keeps the original write slot
     - 1.0 to 1.2 mW (64 writes of about 25 pJ a detection)
     - one register carries the write's liveness, so the enable depth stays as it is
   * - The snapshot buffer's refine read index held outside the 32 read cycles of each iteration
     - 0.65 to 0.9 mW
     - the index feeds the revision's worst path, so it is held by a multiplexer and keeps its clock
   * - Read enable low while a macro is idle
     - 0.43 mW
     - one gate on each read enable
   * - FFT write data only on a writing port
     - 0.2 mW
     - 96 AND gates on the FFT ports
   * - Dummy loads of the tree builder removed or made smaller
     - 0.4 mW
     - each changes its net's delay by a few ps

* The first three measures give 10.3 to 11.4 mW (15.4 to 17.0%), and all seven 12.3 to 13.6 mW (18.3 to 20.3%).
  The low end clears the target by 0.2 mW, so every measure that gains in its trial is kept.
* The clock buffer trial is repeated on the tree as it stands after the RTL measures, since those put 701 of the
  1,027 free registers behind gates, and the SRAM lead, skew and hold are read at slow and fast on routed
  parasitics before the base is signed off.
* A deeper tree moves the clock arrival at the port registers, which the port budgets count from; the integration
  notes give the new insertion delay.
* Each measure is judged on a placed or clock-tree database with the workload's activity before routing, and kept
  only where it gains.
* Every RTL measure leaves each output cycle for cycle as it was: a load that a gate removes is one whose value no
  later cycle reads before it is loaded again. The two ECO patches must still apply without fuzz.
* Not taken: store write data only at the writing pair. Its AND gates put gather's read decision in front of every
  bank's data pins and cost 1.6 ns of slack at placement for about 0.3 mW (run Q1).
* The measures together, built to the clock tree (run Q3), estimate 49.8 mW at full load against 66.8 mW for P32's
  tree by the same estimate, 25% less. The clock check then reads 0.347 ns of skew at slow against its 0.35 ns
  limit, and the insertion delay rises from 2.98 to 3.70 ns.
* Not taken: folding FFT stage 5 into stage 4 (2.0 mW, about 2,000 cells, with a new peak schedule), and holding the
  refiner's scale and combine inputs outside their windows (0.3 mW at most, on the revision's worst path).
