Runs
====

Every flow run on the full RTL, slow corner, with scan flops. Slack is from OpenSTA on the placed database with
placement parasitics, ideal clocks, functional mode (``constraints/func.sdc``), 5% derate and 0.22 ns uncertainty,
unless a row says otherwise. Cells are those of synthesis, buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and settings
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - GP overflow
     - DRC
     - cells
     - die (um)
   * - P1
     - working tree of about commit ``81eba11`` (not recorded exactly), flow of ``f6131b5`` without Booth multipliers
     - detailed placement
     - -0.58
     - not read
     - not read
     - 0.099
     - not run
     - 73,456 in all (split not recorded)
     - 2,410
   * - P2
     - commit ``81eba11`` RTL, ``SYNTH_OPERATIONS_ARGS = -booth`` with the Kogge-Stone map, 6 threads
     - detailed placement
     - -0.32
     - -1.21
     - not read
     - not read
     - not run
     - 66,806 (71,151 in all)
     - 2,410

   * - P3
     - commit ``0a963c8`` from a clean checkout (``.ci/run``), 8 threads
     - detailed placement
     - -0.34
     - -2.14
     - not read
     - not read
     - not run
     - 66,807 (71,151 in all)
     - 2,390
   * - P4
     - RTL of ``39af4ea`` (frozen), clock tree with a buffer every 100 um and SRAM repeater chains
     - clock tree
     - 0.000 after the tree (flow SDC)
     - not read
     - met with 353 buffers
     - 0.100
     - not run
     - 66,807 (71,151 in all)
     - 2,390
   * - P5
     - P4 with a buffer every 200 um and SRAM pins moved up the tree (``02c2ccb``)
     - global route, stopped at iteration 20 of 30
     - 0.000 after the tree (flow SDC)
     - not read
     - met with 38 buffers
     - 0.100; global route 6,607
     - not run
     - same
     - 2,390
   * - P6
     - P5 with soft blockages over the store channels and store feed buffers
     - global route, stopped at iteration 15
     - 0.003 after the tree
     - not read
     - met with 545 buffers
     - global route 68,040
     - not run
     - same
     - 2,390
   * - P7
     - P6 with the banks' tie cells beside their pins and channel routing adjustments
     - global route, stopped at iteration 15
     - not read
     - not read
     - not read
     - global route 38,203
     - not run
     - same
     - 2,390
   * - P8
     - P7 with 100 um store channels, other cells moved out of the channels, SRAM clock nets kept to one channel
     - global route, stopped at iteration 15
     - 0.004 after the tree
     - not read
     - met with 482 buffers
     - global route 18,756
     - not run
     - same
     - 2,390
   * - P9
     - P8 with the channel adjustments kept one gcell clear of the banks (``56ec13c``), congestion allowed
     - global route, stopped after 30 iterations and a second round
     - 0.004 after the tree
     - not read
     - met
     - global route 21,509 at iteration 20
     - not run
     - same
     - 2,390
   * - P10
     - first full pass: P9 with five global route iterations, no repair on global-route parasitics, no antenna
       repair, no detailed routing
     - GDS of the globally routed database; whole sign-off run (``runs/reports/signoff_p10.txt``)
     - not timed (no routed nets to extract); 0.004 after the tree in the flow
     - not read
     - met after the tree in the flow (482 buffers)
     - global route 24,592
     - not routed; DRC parts that ended found nothing
     - same
     - 2,390
   * - P11
     - RTL of ``39af4ea``; global routing with TopMetal1 in its range at no capacity, SRAM pin rows on the tracks,
       store pair cells spread over their channel's rows, 340 um FFT band
     - global route, stopped at iteration 18 of 30
     - not read
     - not read
     - 421 hold buffers after the tree; final hold not read
     - global route 7,209 at iteration 15
     - not run
     - same
     - 2,390
   * - P12
     - P11 with a 420 um FFT band, table A under FFT bank 1 at the east edge, mouth buffers on 235 nets of the
       store channels
     - global route, stopped at iteration 25 of 30
     - not read
     - not read
     - 541 hold buffers after the tree; final hold not read
     - global route 1,981 at iteration 20
     - not run
     - same
     - 2,390
   * - P13
     - P12 with global routing adjustments of 0.5 (Metal2), 0.3 (Metal3) and 0.1 (Metal4, Metal5) and no channel
       region adjustments
     - global route, 30 iterations, ended on ``GRT-0116``
     - not read
     - not read
     - same tree as P12
     - global route 31
     - not run
     - same
     - 2,390
   * - P14
     - P13 with 60 global route iterations
     - global route, ended on ``GRT-0116``
     - not read
     - not read
     - same tree as P12
     - global route 39
     - not run
     - same
     - 2,390
   * - P15
     - P14 with congestion allowed after 30 iterations, repair on global-route parasitics
     - global route and repair, stopped in hold repair
     - -2.61 before repair, -2.35 after it (global-route parasitics)
     - -312 before repair
     - -1.68, TNS -973 before hold repair
     - global route 31
     - not run
     - same
     - 2,390
   * - P16
     - P15 with the tree's clock buffers moved out of the store channels (9 buffers)
     - global route and repair; antenna repair stopped on ``GRT-0232``
     - -0.23 after the tree; -1.14 on global-route parasitics, -0.84 after repair
     - -94 after repair
     - met after the tree (404 buffers); -0.56 on global-route parasitics after repair (one SRAM address pin)
     - global route 28
     - not run
     - same
     - 2,390
   * - P17
     - P16 with antennas repaired by diodes only and no repair on global-route parasitics
     - detailed routing; stopped in post-route antenna repair on ``DPL-0036``
     - -1.21 (global-route parasitics)
     - -167
     - -0.43 (global-route parasitics)
     - global route 28
     - 11 after 57 iterations (Metal5 shorts)
     - same
     - 2,390
   * - P18
     - P17 with filler cells placed after detailed routing
     - GDS; whole sign-off run at ``817f949`` (``runs/reports/signoff_p18.txt``)
     - -1.04 (sign-off, slow, func); recovery -0.87
     - -50.6 on 235 endpoints (sign-off)
     - -0.21 (sign-off, typical; -0.20 at fast, 54 endpoints)
     - global route 28
     - 26 Metal5 shorts after the fourth antenna round (router); 6 shorts in sign-off's routing check
     - same
     - 2,390
   * - P19
     - P18 with ``flow/route_repair.tcl`` of ``route-repair`` (first version, this record R9)
     - GDS; no sign-off run
     - -4.70 (flow's final report; reset recovery into ``u_gather``)
     - -83.8 (flow's final report)
     - -0.15 (flow's final report)
     - global route 28
     - 14 Metal5 shorts after two antenna rounds (105 and 4 diodes), five nets at banks 0, 1, 3 and 5
     - same
     - 2,390
   * - P20
     - P19 with placement estimates for changed nets and a 1 um Metal5 band blocked beyond every SRAM's first
       strap during the reroute (experiment in ``build/exp``, not a committed stage)
     - detailed routing of the repair with two antenna rounds; no final report
     - 0.00 (repair's estimate; not extracted)
     - 0.00 (repair's estimate)
     - 0.03 (repair's estimate)
     - global route 28
     - 41 Metal5 shorts, against the band and the strap, of the same five nets
     - same
     - 2,390
   * - P21a
     - RTL of ``3059edd`` (reset release register per unit), flow of ``7d763c9`` to ``33e5758``: memory grid
       straps 12 um clear of the pin edges, estimates at sign-off's parasitic conventions, drivers beside memory
       pins, clock branch edits in the tree stage, repair at global route, no congestion allowed (record R10)
     - global route, ended on ``GRT-0116``
     - -0.238 placed, -0.076 after the tree and its repair (placement estimates)
     - -1.05 placed, -72.3 after the tree (all endpoints)
     - 0.031 after the tree (316 hold buffers)
     - placement 0.0997; global route 48 (38 on turns inside banks 2 to 5, 10 at channel mouths)
     - not run
     - 69,259 logic (82,330 placed cells in all)
     - 2,390
   * - P21b
     - P21a with Metal5 closed to global routing over memory interiors beyond the pin gcell row and a Metal3
       reserve of 0.25 (``30d0554``; a region adjustment first tried had underflowed, ``GRT-0113``)
     - global route, ended on ``GRT-0116``
     - same tree as P21a
     - same
     - same
     - global route 52 (49 horizontal at the east ends of store channels 1 and 2)
     - not run
     - same
     - 2,390
   * - P22
     - P21b with 110 um store channels (flow variant ``ch110``, ``11daf0f``; committed as the default in ``eaf3cb9``)
     - global route, ended on ``GRT-0116``
     - -0.140 after the tree and its repair (placement estimates)
     - -73.5 after the tree (all endpoints)
     - 0.030 after the tree (467 hold buffers)
     - global route 4 (Metal5, one track short at x 756 to 763 um in store channel 2, beside a cluster of about
       200 cells and 33 feed and mouth buffers at the channel's east end)
     - not run
     - same
     - 2,390
   * - P23
     - P22 on a new machine, flow of ``0cb3059`` and ``44d44c2``: store channel rails fed at every second strap,
       rebuffer chains removed after each repair (record R13)
     - global route with 0 overflow; detailed routing (record R13)
     - 0.000 after the tree and its repair (placement estimates); -0.68 at global route after its repair
     - -47.9 at global route
     - 0.030 after the tree; -0.64 at global route (SRAM address pins at fast, behind a 0.85 ns clock slew)
     - global route 0
     - see record R13
     - 69,259 logic (87,817 placed cells in all at global route)
     - 2,390

The flow's own record, which uses the flow SDC (``scan_en`` and ``test_mode`` free), read -2.55 ns for P1. That figure
includes reset recovery and ``scan_en`` paths that functional mode holds constant (record R2).

R1: Booth multipliers in synthesis
----------------------------------

P1's worst paths were gather's derotator multiply and the refiner's operand selection:

.. code-block:: text

   u_gather/qs_q[30]$_DFF_PN0_/D                                 6.58    7.16   -0.58 (VIOLATED)
   u_newton/gen_lane[0].u_multiply/factor_a_q[68]$_DFF_PN0_/D    6.72    7.17   -0.46 (VIOLATED)
   u_gather/qs_q[29]$_DFF_PN0_/D                                 6.75    7.18   -0.43 (VIOLATED)

The flow synthesized the 16x17 and 17x16 products of gather and the beam unit as array multipliers, because ORFS
passes only the Kogge-Stone adder map unless ``SYNTH_OPERATIONS_ARGS`` is set. The unit syntheses had shown that
Booth recoding gains about 0.3 ns on these stages. P2 adds ``-booth``; the refiner already has its own carry-save
Booth products. The worst slack went from -0.58 to -0.32 ns and the cell count fell by 2,300.

.. code-block:: text

   u_newton/gen_lane[0].u_multiply/factor_a_q[45]$_DFF_PN0_/D    6.72    7.04   -0.32 (VIOLATED)
   u_newton/gen_lane[0].u_multiply/factor_a_q[77]$_DFF_PN0_/D    6.70    6.98   -0.28 (VIOLATED)
   u_gather/qc_q[29]$_DFF_PN0_/D                                 6.73    6.82   -0.09 (VIOLATED)

The remaining worst path starts at the refiner's element index register and spends 4.1 ns in the buffer tree of the
snapshot buffer's 64:1 read select before 1.0 ns of multiplexer and 1.9 ns of operand selection. A registered,
replicated select per entry half or a one-hot decoded index would remove most of the tree; that is RTL work for the
next run. P2 was run outside the stage scripts with 6 threads; ``make place`` now carries the setting at its pinned 8
threads, and P3 is that run from a clean checkout. Its outline is 20 um smaller, because the Booth netlist's
scan-mapped area sizes it, and its worst paths are the same two structures:

.. code-block:: text

   u_newton/gen_lane[0].u_multiply/factor_a_q[77]$_DFF_PN0_/D    6.72    7.05   -0.34 (VIOLATED)
   u_newton/u_combine/hab[0]$_DFF_PN0_/D                         6.74    7.07   -0.33 (VIOLATED)

R2: flow SDC and the test pins
------------------------------

The flow times shift paths together with functional ones by leaving ``scan_en`` and ``test_mode`` free
(``constraints/flow.sdc``). On P2 that reads -1.19 ns: reset recovery through the core reset tree (-0.98 ns on the
descriptor queue) and ``scan_en`` to the scan-enable pins of the beam unit (-0.76 ns), both against the functional
clock with the 3.65 ns input budget. Sign-off holds ``scan_en`` at 0 in functional mode and uses 40.0 ns in shift, so
neither is a sign-off path, but the flow's repair spends effort on them. The fix belongs to the flow SDC (shift
budget on ``scan_en``) and to the reset tree at clock-tree synthesis; neither is done.

R3: mutant survivors
--------------------

``signoff run --only mutants`` catches 26 of 30 over all modules and 15 of 20 in control logic. For each survivor the
port traces (``snap_ready``, ``res_valid``, ``res_data``, ``csr_ack``, ``csr_rdata``, ``scan_out``) of all ten runs were
compared with the unmutated design in every cycle and found identical. The reasons, from reading the RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why no port shows it
   * - 11
     - ``sd_newton_interp.sv:51``, bit 3 of a sum stuck at 0
     - both operands have zero low bits, so the bit is always 0
   * - 20, 26
     - store bank enable stuck at 1
     - the extra reads happen in idle cycles, and the capture registers load only after real reads
   * - 91
     - ``sd_fft.sv:329``, a capture enable stuck at 1
     - the macro output changes only on real reads, so capturing every cycle gives the same values
   * - 97
     - ``sd_ingest.sv:60``, discarded beats written
     - they land in the free slot being filled, which the next detection rewrites before it commits
   * - 106
     - ``sd_newton.sv:305``, scale load every cycle
     - the registers reload the same values; the solve reads them only later
   * - 109
     - ``sd_newton.sv:200``, idle cycle count after a clear
     - the next detection restarts the counter
   * - 9
     - ``sd_newton_scale.sv:31``, a clamp constant
     - no input found that reaches it with a non-singular step (over 5,000 model snapshots reached the range, all
       singular); not proven
   * - 92
     - ``sd_snapbuf.sv:154``, loop event in the cycle of a clear
     - only the performance figure of a detection lost to the clear changes; the ports cannot show the cycle

R4: the project's own checks on bad inputs
------------------------------------------

Each floorplan check was run once on a database damaged on purpose (a cell moved into the notch and a pin moved onto
the north edge; store channels built with 40 um halos) and failed as it should:

.. code-block:: text

   FAIL notch: instance u_csr/_361_ (sg13g2_nor4_1) lies in it
   FAIL notch: pin csr_ack lies on its edge
   notch: FAIL (2 findings)
   FAIL channels: channel 2 has 0.00 um of placeable rows
   FAIL channels: channel 3 has 0.00 um of placeable rows
   channels: FAIL

On P2 the same checks read (P3 reads 44.70% utilization, the same channels and chains):

.. code-block:: text

   utilization: cells 1020284 um2 + memories 1036955 um2 over the L 4678006 um2 = 43.98% (limit 45.0%)
   channel 0: 60.00 um between banks, 34.02 um of placeable rows (at least 26.0)
   notch: x 1446.00..2410.00 um, y 1325.50..2410.00 um
   notch: PASS
   scan: 8 chains of 898 898 898 899 898 898 898 899 flops, 7186 scan flops
   floorplan: PASS

The damaged databases were made by scratch scripts that are not kept, so this demonstration is not repeated by CI.
The utilization check's failing case was not run in this form.

R5: clock tree and the SRAM branch
----------------------------------

P4 built the tree with a buffer every 100 um on the trunk and hung the 14 SRAM clock pins on repeater chains of
their own from the clock pin. The tree came out 14 to 15 levels deep, and the chains arrived long before it
(``scripts/clock_tree_check.tcl``):

.. code-block:: text

   slow: registers 7103, insertion 3.472 ns (1.221 to 3.748), skew 2.527 ns
   slow: SRAM clock pins 14, insertion 1.668 ns (1.247 to 1.966), skew 0.718 ns, lead 1.804 ns
   clock_tree_check: FAIL SRAM lead 1.804 ns at slow is outside 0.6 to 1.0 ns

The 1.22 ns arrivals were the register block's clk_csr registers, which the check then left out. P5 spaces trunk
buffers 200 um apart and moves each SRAM clock pin up its own branch of the built tree to the net nearest 0.8 ns
ahead of the mean register arrival, so that the SRAMs share the registers' trunk up to that point:

.. code-block:: text

   slow: registers 7103, insertion 3.021 ns (2.657 to 3.379), skew 0.722 ns
   slow: SRAM clock pins 14, insertion 2.239 ns (2.186 to 2.323), skew 0.137 ns, lead 0.782 ns
   leaves 1344, widest 8 sinks; 387 near the revision registers, widest 6 sinks
   fast: registers 7103, insertion 1.575 ns (1.307 to 1.732), skew 0.425 ns

Hold repair after the tree fell from 353 to 38 buffers. The repair after the tree reached a setup slack of 0.000 ns
in the flow (both test pins free). The check was run on the placed database without a tree and failed there on the
lead and on the missing leaves.

R6: routing the store column
----------------------------

P5 was the first global route. It overflowed in and around the store column and was stopped at iteration 20 of 30
with an overflow of 6,607. The congestion report showed three causes:

* Address and write-data nets reach banks in several channels. The resizer built their trees straight north at the
  pins' x, across the banks, where global routing gives no track in either direction: every marker over a bank has
  a capacity of 0. The SRAM abstract blocks Metal1 to Metal4 only, so Metal5 over the banks should be free apart
  from the macro grid's straps; why global routing counts none there is not settled.
* Global placement filled the channels with gather logic, whose nets then ran from one channel to the next.
* The SRAM clock pins of several channels shared a net.

P6 put soft blockages over the channels for global placement and a feed buffer for each channel east of its mouth on
every net that reaches more than one channel (364 buffers on 182 nets). Overflow rose to 68,040: the soft blockage
also pushed the banks' 1,648 tie cells out of the channels, below and beside the column. P7 placed the tie cells
beside their pins and gave the channels nearly all their tracks (38,203). P8 widened the channels from 60 to 100 um,
moved every other cell that repair left in a channel east of its mouth, and kept each SRAM clock net to one channel
(18,756 at iteration 15, falling by about 2,000 an iteration). The overflow that remains is east-west at the east
end of every channel and over the banks beside it:

.. code-block:: text

   channel rows at x 720 um: capacity 20 to 22, usage 22 to 28 in every gcell
   rows over the banks at x 720 um: capacity 0, usage 1 to 5

The channels carry each pair's internal wiring as well as its 120 or so wires to the rest of the block. The next
step is to find why Metal5 over the banks has no global routing capacity; with it the column has about twice the
east-west tracks. Until then the first full pass (P9) routes with congestion allowed, so that every class of
violation reaches sign-off.

P8's channel adjustments touched gcells that a bank already empties, and global routing then reported
``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65534`` 735 times in P9's first attempt, with derated resources of
-3,738% on Metal2: those gcells were given 65,534 tracks, so P8's overflow figure is too low. P9 keeps the adjusted
regions one gcell clear of the banks; the warning is gone and the overflow reads 21,509 at iteration 20. After 30
iterations the router dropped the clock nets' routing rules and started again, so the pass was stopped. P10 takes
five iterations and goes on with congestion allowed in every global route call of the stage.

R7: global routing over the SRAMs, pin access and macro crossings
-----------------------------------------------------------------

The router's own capacity map (the database's gcell grid after P10) showed Metal5 full over every SRAM before any
signal was routed: 17 of 17 tracks used in gcells inside bank 0, with only 20 nets routed in a test. The same test
with TopMetal1 added to the routing range left 9 of 17 used (the macro grid's straps and the layer adjustment). The
router blocks a layer over a macro when the layers on both sides of it are blocked there, and it counts a layer
outside the routing range as blocked, so with Metal5 on top of the range and Metal4 in the SRAM abstract, Metal5
over the SRAMs had no capacity. Global routing now has TopMetal1 in its range with an adjustment of 1.0 (no
capacity), and the detailed router is given Metal2 to Metal5 by name. The sign-off configuration's ``top_layer``
still holds every signal wire to Metal5.

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)      (GRT-0053, P10 and P11)
   Metal5     Horizontal     1172888       950841          18.93%
   Metal5     Horizontal     1353265      1095659          19.04%
   TopMetal1    Vertical      246056            0         100.00%

Pin access reported ``DRT-0418 Term ... has no pins on routing grid`` for 157 pins each of banks 1, 4 and 7 and 86
of table B. The SRAM pins are 0.26 um squares on the pin edge; those four macros sat at heights that left their pin
row between two horizontal tracks (0.42 um pitch). ``flow/macro_place.tcl`` now moves each macro by less than a
track, away from the edge it is flush with, until a track crosses its pin row (0.06 to 0.08 um here). The floorplan
check counts the signal pins of each macro that no horizontal track crosses; on the P10 database it fails with 346
pins each on banks 1, 4 and 7 and 186 on table B, and on P11 it passes.

In P10 detailed placement had pushed 122 to 134 cells of store pairs 1 to 3 out of their channels, east of the
mouth: ``store_capture.tcl`` clamped the cells that global placement left outside a channel onto the channel's
corners, and the legalizer then moved the piles east. Each of those channels then had about 400 nets leaving through
its mouth, against 125 in channel 0. The cells now go to the mean x of the pins they reach, on the channel's rows in
turn, and no pair cell is left outside its channel.

P11 then overflowed at 7,209 after 15 iterations, 88% of it vertical demand on gcells of no capacity, across three
macros:

* FFT bank 1: with a 190 or 340 um band, 4,218 butterfly cells were placed south of bank 1, and 296 nets ran from
  there to the band.
* Table A, placed centrally: 10,489 cells of refine's rotator lay north of it, the rest of refine south of it.
* Store bank 0: nets from ingest, south of the column, to channel 0.

The router's maze search stays near each net's box, so it does not find the way round a 700 um macro. P12 sizes the
FFT band from the FFT's area (0.14 mm2 at 60% density over the 703 um width, plus both keep-outs: 420 um), puts
table A under FFT bank 1 against the east edge, and splits every net between a channel and a place within the
column's width with a buffer east of the mouth (``store_capture.tcl``: 171, 42, 18 and 4 buffers in channels 0 to
3). After global placement 458 FFT cells lay south of bank 1 (4,767 in P11), and 61 nets crossed bank 1 and table A
(296 in P11). The overflow fell to 1,981 at iteration 20, all of it in the store column: east-west at the channels'
east ends, and vertical just inside the banks where wires left the channels for Metal5 over the banks.

The channels' region adjustments had been meant to give them nearly all their tracks. The gcell map showed them
reducing capacity further (18 to 20 east-west tracks a gcell inside a channel, 19 to 22 beside it), since a region
adjustment applies on top of the layer's. P13 drops them and lowers the layer adjustments, which had been chosen
before any detailed routing, to 0.5 on Metal2, 0.3 on Metal3 and 0.1 on Metal4 and Metal5 (the kit's default is
0.05 on every layer):

.. list-table::
   :header-rows: 1

   * - run
     - iteration 5
     - iteration 10
     - iteration 15
     - iteration 30
   * - P11
     - 14,673
     - 8,731
     - 7,209
     - stopped at 18
   * - P12
     - 2,562
     - 1,981
     - 1,714
     - stopped at 25
   * - P13
     - 414
     - 71
     - 44 markers
     - 31

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow     (P13, GRT-0096)
   Metal2          451178        178407           39.54%             0 /  1 /  2
   Metal3          774522        262799           33.93%             1 /  0 /  1
   Metal4          841417        116179           13.81%             0 /  1 / 16
   Metal5         1185889         93378            7.87%             3 /  0 / 12
   Total          3253006        650763           20.00%             4 /  2 / 31

The 31 that remain are at channel 0's mouth, which carries ingest's wires as well as pair 0's, and single vertical
markers on clock and read-data nets. P14 gives global routing 60 iterations.

R8: clock wires across the store column
---------------------------------------

P15 let global routing end with its 31 units of overflow and went on to repair on global-route parasitics. Setup
read -2.61 ns there, against -0.31 ns on placement parasitics after the tree, and hold -1.68 ns with a TNS of
-973 ns. The worst path ran between two gather registers, and its launch clock lost 2 ns in two buffers:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
     3    0.830   0.073   0.161   1.932 ^ clkbuf_3_5_1_clk_core/X (sg13g2_buf_16)
     2    0.414   0.124   1.155   3.087 ^ delaybuf_44_clk_core/X (sg13g2_buf_16)
     3    0.219   0.116   0.822   3.909 ^ delaybuf_43_clk_core/X (sg13g2_buf_16)

The tree had put ``clkbuf_3_5_1_clk_core`` in channel 0 and its three loads in channel 1, in channel 3 and below
the column: a straight net of 1.26 mm up through the banks on placement parasitics, and one that leaves and
re-enters the channels by their mouths once routed. ``flow/clock_channel_mouth.tcl`` now runs after the SRAM
branch: a clock buffer within the column's width that drives a sink outside its own channel moves east of that
channel's mouth (9 buffers on the P14 tree), so that clock wires between channels run in the gather strip, where the
placement estimate holds. P16 rebuilds the tree with it.

P16 rebuilt the tree with the buffers moved. Global routing left 28 units of overflow. On global-route parasitics
setup read -1.14 ns before repair (-2.61 in P15) and -0.84 ns after it, on 114 endpoints, all in the gather's
coefficient products (``u_gather/qs_q``, ``is_q``, ``qc_q``, ``ic_q``): about 45 cells of logic, launched from a
gated clock that reaches its registers about 1 ns after the products' own gated clock. Hold repair left one SRAM
address pin (bank 0, ``A_ADDR[6]``) at -0.56 ns. Antenna repair then inserted 190 jumpers, which need the layer
above, and the incremental route stopped on ``GRT-0232 Routing congestion too high``: TopMetal1 is in the global
router's range with no capacity. P17 repairs antennas with diodes only and takes the database to detailed routing
without repair on global-route parasitics, which took 25 minutes in P16 and did not close the gather's paths; the
clock skew between the gather's gated clocks is the next work.

P17 was the first detailed route. The router's violations fell from 29,989 after the first pass to 271 after the
fifth and 11 after the 33rd, and stayed between 11 and 15 up to the 57th (39 minutes at 8 threads, 4.71 m of wire,
577,974 vias, nothing above Metal5). The 11 are Metal5 shorts just inside the pin edges of banks 1, 3 and 5 and of
table A, 2 um tall where the macro grid's first Metal5 strap runs 4 um from the macro's edge:

.. code-block:: text

   Short  bbox = (573.6400, 1189.2400) - (573.8400, 1191.2400) on Layer Metal5
          srcs: net:u_store/gen_bank\[3\].u_bank/net37956 net:VSS
   Short  bbox = (2021.4400, 499.7800) - (2021.6400, 501.7800) on Layer Metal5
          srcs: net:u_sincos/a_rdata\[10\] net:VSS

They are the nets that global routing sent a gcell into the banks at their pin edges. Post-route antenna repair
then found 38 violations, but its diodes found no free site: ``fill_cells.tcl`` had placed the filler cells before
detailed routing, and detailed placement stopped (``DPL-0036``) before the routed database was written. P18 leaves
the filler cells to the flow's own step after detailed routing.

P18 placed the filler cells after routing. Detailed routing reached 8 violations after 58 iterations. Post-route
antenna repair found 41 violations, then 2, then 1, and inserted 61 diodes; each round routes the whole block again
(1,321 and 263 violations at the start of the second and third rounds). The fourth round ended at 26 violations,
all Metal5 shorts of seven nets at the pin edges of banks 1, 3 and 5, with no antenna violation left
(72 minutes at 8 threads). The routed database went through the flow's final report and GDS and then to the first
whole sign-off run on a detail-routed database (next record).

R9: first whole sign-off run on a routed database
--------------------------------------------------

``signoff run signoff/senna_doa.toml -j 8 --record`` on P18 at commit ``817f949`` took 20 minutes and ended in
SIGNOFF FAIL (``runs/reports/signoff_p18.txt``). Antenna, parasitics, corners, power, drop, sdc, constrained,
exceptions and DRC passed, and failed only because their rows in ``signoff/pending`` no longer had anything to
cover. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - P18
     - cause
   * - routing, lvs
     - 6 Metal5 shorts (routing), one merged net in LVS
     - the nets that global routing sent over banks 1, 3 and 5 and down across the first macro-grid strap
   * - slack
     - setup -1.04 ns (235 endpoints), recovery -0.87 ns, hold -0.20 ns
     - undriven long nets after routing (a ``nor2_1`` on 199 fF took 1.95 ns on the worst path into
       ``u_desc_ring``), the reset tree into ``u_ingest``, the gather's coefficient clock 1.05 ns late, and scan-input
       hold in the store pairs
   * - electrical
     - 106 slew, 36 capacitance and 8 fanout misses at slow
     - SRAM inputs of banks 4 to 7 behind weak drivers (``A_MEN`` of bank 5 at 1.55 ns), newton multiplier
       registers on 370 fF, SRAM read data on 102 fF, and the gated store branches with 16 leaf buffers on one driver
   * - clocks
     - clock-pin slew 341 ps at typical on 3 registers
     - the store pairs' capture registers hang on an upper level of the register tree, 1 to 1.3 mm from its driver

The flow's own final report had read -0.53 ns: it extracts with the platform's via resistances and the nominal
capacitance, where sign-off takes the technology LEF's cuts and 1.12 times the capacitance at slow.

The gather's worst product path, at slow on sign-off's parasitics:

.. code-block:: text

   launch   clkbuf_leaf_1_clk_core/X      2.440   (behind delaybuf_44, delaybuf_43)
            u_gather/delaybuf_30_clk_core 2.648
            u_coefficient_gate/GCLK       2.975
            u_gather/s_q[2]/CLK           3.318
   capture  clkbuf_leaf_5_clk_core/X      1.593
            u_product_gate/GCLK           1.805
            u_gather/qs_q[31]/CLK         2.269
   slack    -0.647

``flow/route_repair.tcl`` is the stage that answers these on the routed database (``make -f Makefile.flow
route-repair``, between ``route`` and ``finish``). It reads parasitics that ``flow/route_extract.tcl`` extracts in a
session of its own with sign-off's conventions, since the extractor rewrites the wires' encoding and the detailed
router then stops on ``DRT-1010 Unsupported non-orthogonal wire`` (seen on 56 SRAM pin nets in the first attempt,
which extracted in the same session). It then moves the coefficient gate to the product gate's clock net, splits
the 16-leaf drivers, buffers far register sinks, runs ``repair_design`` and setup and hold repair, legalizes only
new and resized cells, and reroutes every touched net and the seven shorted nets, with Metal5 blocked over the three
banks beyond their first strap while those nets are routed globally.

P19 ran that stage. Repair read -1.04 ns before and -0.04 ns after it, 98 buffers from ``repair_design``, 117 hold
buffers, 36 clock buffers, 328 cells added or resized and 675 nets rerouted. The detailed route went from 4,824
violations to 6, and the two antenna rounds that followed (105 and 4 diodes) left 14, the same Metal5 shorts at the
first strap on five nets. The blockage for global routing had kept their guides in the channels, but the detailed
router, which sees no blockage, still went over the banks. The flow's final report then read -4.70 ns. The repair
had estimated every net that it changed with wire-load models (``EST-0027 no estimated parasitics``), because only
the SPEF was loaded, and ``repair_design`` had put ``sg13g2_buf_1`` cells on the long nets of the reset tree:

.. code-block:: text

     9    0.24    1.51    1.14    5.58 ^ fanout39188/X (sg13g2_buf_1)
     7    0.16    1.00    0.98    8.92 ^ place32185/X (sg13g2_buf_1)
                                  8.93   data arrival time (recovery, u_gather/x_q[0]/RESET_B)

P19 goes no further than the flow's report. In P20 the repair gave changed nets placement estimates: with
``estimate_parasitics -placement`` ahead of ``read_spef`` the repair stopped on ``EST-0104 inconsistent parasitics
state``, and ``est::set_parasitics_src placement`` after ``read_spef`` worked (repair's estimate: setup 0.00 ns,
hold 0.03 ns, TNS 0; 376 cells added or resized, 740 nets rerouted). P20 also blocked a 1 um band of Metal5 just
beyond the first strap of every SRAM while the touched nets were routed. The detailed router still took the same
five nets down across the strap, now through the band as well, and ended with 41 shorts after two antenna rounds. Why
it finds no path to these pins from the channel has not been found yet. The band is not kept. The
committed stage is P19's with the placement source for changed nets; it has not yet run end to end. The strap's
offset in the macro grids (``flow/pdn.tcl``), which a new floorplan stage would change, is the fix left to try.

R10: closure run P21, to global routing
---------------------------------------

P21 starts from synthesis with every fix for the classes that P18's sign-off run showed, each at its cause:

* Reset: one release register for each core unit after ``u_reset_core`` (``rtl/sd_reset_release.sv``). Synthesis
  keeps the 10 registers on 10 nets; the largest carry 2,125 reset pins (snapshot buffer) and 2,042 (refine), where
  P18 had one net of 7,187 pins across the die.
* Memory grids: one grid for each memory and orientation, every Metal5 strap 12 um or more from the pin edge. The
  floorplan check now fails on a supply shape in that band; on P19's placed database it reported 12 findings (42
  to 79 shapes a memory), and on P21's it passes.
* Estimates: ``flow/parasitics.tcl`` gives the flow the technology LEF's cut resistances (20 ohm on Via1 to Via4,
  ten times the platform's) and 1.12 and 0.88 times the capacitance at slow and fast, as sign-off extracts.
  Placement read -0.238 ns on these; the floorplan check reads 44.73% utilization over the L and passes every
  item (``runs/reports/floorplan_check_p19_p21.txt``).
* Memory pins: ``flow/sram_pins.tcl`` put a buffer beside 824 memory inputs whose driver lay more than 60 um away
  and beside 360 read-data pins with a load more than 150 um away.
* Tree: the gather's coefficient gate joins the product gate's clock net, drivers over 8 loads are split and far
  sinks get a buffer, all before the tree's repair (25 buffers). Repair after the tree took setup from -0.756 to
  -0.076 ns and hold from -0.302 to +0.031 ns (316 buffers), on placement estimates.

The tree stage first stopped in hold repair on ``RSZ-3009 insert_buffer failed`` at a net whose only load was a
dont-touch memory pin buffer; the buffers are now left free for repair. The project's clock check on the tree
(``make clock-check``, slow corner) read:

.. code-block:: text

   "registers": 7113, "slow_register_insertion_ns": 2.890, "slow_register_skew_ns": 0.772,
   "slow_macro_insertion_ns": 2.204, "slow_macro_skew_ns": 0.353, "slow_macro_lead_ns": 0.686,
   "leaves": 1338, "widest_leaf": 8, "eco_leaves": 233, "eco_widest_leaf": 6

The SRAM lead is inside 0.6 to 1.0 ns. Register skew (0.772 ns) is twice the 0.35 ns bar, which the tree stage does
not yet meet.

Global routing, with congestion no longer allowed, ended on ``GRT-0116`` three times:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - overflow
     - where
   * - P21a
     - none
     - 48
     - 38 on gcells of no upright capacity one row inside the pin edges of banks 2 to 5 (wires that ran over a
       bank on Metal5 and turned to a pin there), 10 at the east ends of store channels 1 and 2
   * - (stopped)
     - Metal5 region adjustment of 1.0 over memory interiors, lower Metal3 reserve in the mouths
     - not read
     - the adjustment underflowed (``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65534``) and the router
       counted 2,345,692 Metal3 tracks against 1,181,787; stopped
   * - P21b
     - Metal5 obstructions over memory interiors beyond the pin gcell row (global routing only), Metal3 reserve 0.25
     - 52
     - 3 inside the banks; 49 horizontal, one track short on every gcell row of store channels 1 and 2 between
       x 756 and 792 um (capacity 19 to 27 a gcell)

The turns inside the banks were the global route of the wires that P18's detailed router took down across the
first strap. With them closed, their demand moved into the channels, and the east ends of channels 1 and 2 lack
about one east-west track in each of their 14 gcell rows. Channels 0 and 3 route. Widening the store channels from
100 to 110 um adds about 1.4 gcell rows (some 35 tracks) to each; experiment P22 tries it.

P22 widened the store channels to 110 um. Global routing then ended with 4 units of overflow, all in store
channel 2 at x 756 to 763 um, where about 200 cells and 33 store feed and mouth buffers crowd the channel's east
end (capacity 18 to 25 tracks a gcell there, 27 elsewhere). Setup after the tree read -0.140 ns and hold +0.030 ns
on placement estimates. Detailed routing was not started, because global routing did not finish without overflow;
spreading the buffers at the channel mouths is the next change.

R11: clock structure experiments
--------------------------------

Eleven tree-stage experiments on P19's placed database built the tree from the data flow instead of editing a stock
tree: clock gates moved to their registers, the SRAM clock pins taken off before the tree and hung on it at a net
0.8 ns ahead of the mean, leaves at the store channel mouths, the tree builder's delay buffers stripped and every
gated branch padded by timing to one target. Register skew at slow fell from 0.685 ns (committed stage) to 0.393
ns, clock-pin slew at typical from 417 to 130 ps, and the SRAM lead rose from 0.549 to 0.738 ns; setup after repair
read -0.59 ns (``u_newton/u_divider_b/remainder_q[13]``, cause not found) and hold -0.04 ns. The scripts are
committed (``flow/clock_tree_prepare.tcl`` and ``flow/clock_tree_finish.tcl`` with the files they source) but not
yet referenced by the flow, and the project's clock check now fails on register skew over 0.35 ns, clock-pin slew
over 150 ps at typical and clock nets over 8 loads. ``runs/reports/clock_structure_experiments.rst`` holds the
experiment table.

R12: functional ECOs on P19
---------------------------

``make eco-sources`` applies ``eco/step_limit.patch`` and ``eco/convergence_flag.patch`` to a copy of the RTL and
bench; the ECO bench passes on it (12 runs, with the limit and convergence cases) and the base bench still passes.
The ECO flow (``Makefile.eco``) derived ECO 1 against P19's synthesized netlist as 206 cells and no flop (the
selection is held in the existing ``singular_q`` register, so ECO 1 needs no new flop), placed and routed it on
P19's routed database: 214 instances added and none moved (0.251% of 85,131), sign-off's equivalence (6 of 6) and
frozen checks pass, and the scan flush passes. The update path read 2.802 ns of slack on P19 before the patch and
-1.79 ns after it (-4.54 ns from ``singular_q``, whose patch loads exceed 8): the patch cells keep their synthesis
sizes and get no buffering, which the stage does not yet do. ECO 2 was derived as 34 cells and 2 flops on leaves
of 5 and 6 sinks; its routing did not finish in this run, so its disturbance, sign-off and scan flush are not
measured. The customer's closely-spaced-target concern is visible in the model: the quarter-bin Doppler clamp
raises the worst residual Doppler error on the base accuracy targets from 0.022 to 0.23 bin.

R13: closure run P23, stock tree, to detailed routing
------------------------------------------------------

P23 starts from synthesis on a new machine with the flow of ``0cb3059`` and ``44d44c2`` (RTL of ``3059edd``, 8
threads). Two causes were found and fixed on the way to detailed routing.

Global routing overflow. P22's 4 units lay at x 756 to 763 um in store channel 2. The floorplan database shows a
VDD TopMetal1 strap centred at x 758.28 um, and under it a via stack from each Metal1 rail to the strap (14 in the
channel, each 3 um wide on Metal2 to Metal5). Every wire of a channel runs east-west to the mouth, so the channel's
demand is highest at its east end, and the stacks there take Metal3 and Metal5 tracks:

.. code-block:: text

   via5_6_3000_440_1_3_840_840 x=756.78-759.78 : 14     (VDD, store channel 2)
   via4_5_3000_440_1_7_410_410 x=756.905-759.655 : 14

``flow/channel_rail_vias.tcl`` (POST_PDN_TCL) keeps every second stack of each net in the store channels, counted
from the mouth, with their landing pads; the first attempt left the Metal5 pads, and the project's grid check
failed on them (``PSM-0069 Check connectivity failed on VDD``, 280 unconnected Metal5 shapes), which the pads'
removal mended. The floorplan checks pass (drop 0.59% on VSS at placement) and global routing ends with 0 overflow.

Rebuffer chains. After the tree stage's repair the placement estimates read 0.001 ns, but global routing's repair
started at -1.89 ns and stalled at -1.455 ns on ``u_newton/u_divider_a/remainder_q[3]``. The path carried 54
``sg13g2_buf_1`` rebuffer cells in series (5.4 ns); the tree stage had left 11 such chains, 298 cells, nine of
them in the two dividers. Every repair of the stage skips buffer removal (``flow/free_store_buffers.tcl``), so
nothing took them out. The wrapper now removes every run of three or more single-load rebuffer cells after each
repair and repairs setup again without buffering: the tree stage ends at 0.000 ns setup with no hold miss.

Global routing then read:

.. code-block:: text

   Total          3167740        639142           20.18%             0 /  0 /  0
   [INFO RSZ-0094] Found 487 endpoints with setup violations.      (WNS -0.994 ns at the start of repair)
   final |      33 |      64 |      526 |      0 |   119 |    +0.0% |   -0.636 |      -98.3 |      -40.4 |    111 | u_newton/u_divider_a/remainder_q\[22\]
   worst slack max -0.68   (5_global_route.rpt)
   -0.64   slack (VIOLATED)   hold at fast, u_store/gen_bank[3].u_bank/u_macro/A_ADDR[3]

The repair took 37 minutes. The remaining setup miss is the divider's remainder update: three 38-bit subtracts and
the digit selection, about 30 alternating ``nand2``/``nand3_1`` stages in a ripple structure. Without wires the
synthesized path takes 4.64 ns at slow; with placement's loads and wires it takes 6.2 to 7 ns. ABC maps with the
area script (``ABC_AREA = 1``), which has no delay target: synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 5,800
instead of 7,300 gave the same netlist. ``nand3`` exists only in size 1 in the kit, so repair cannot size the chain.
The hold miss is the SRAM clock pin's: ``delaybuf_23`` drives bank 3's ``A_CLK`` on 0.29 pF with
0.85 ns slew at fast, and the SRAM's hold time follows that slew (0.97 ns). The designed tree of record R11 puts the
SRAM clock pins on ``sg13g2_buf_16`` taps of their own, which the run P24 uses.
