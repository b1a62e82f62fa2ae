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
