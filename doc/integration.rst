Integration notes
=================

Senna-DOA is one flat hard block of the corner-radar SoC. It sits beside the CFAR detector (west) and the radar-cube
memory controller, which occupies the block's north-east notch against the range-Doppler FFT. Results go to the
point-cloud packer across the die (south). Two revisions are delivered: the base, and the revision with the step
limit and convergence flag, which has the same pins.

Views
-----

``make handoff`` writes the views of each revision into its own folder, ``build/handoff/base/`` and
``build/handoff/eco/``. Each revision's views are made from its routed database (``6_final.odb`` and ``6_final.gds``
of the flow's results, variant ``base`` or ``eco``). The database is copied first, so that every view describes the
same database even while the flow runs again. No flow stage runs in the hand-off, and every step fails on a missing
or empty input.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``senna_doa.gds``
     - layout, with the kit's SRAM and cell layouts merged in
     - the flow's final stage (KLayout), copied
   * - ``senna_doa.lef``
     - abstract: pins, L-shaped outline, obstructions
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``, cut to the L (``flow/handoff_lef.tcl``)
   * - ``senna_doa.v``
     - gate netlist, antenna diodes included; fill, tap and decoupling cells left out
     - OpenROAD ``write_verilog`` (``flow/handoff_netlist.tcl``)
   * - ``senna_doa_slow.spef``, ``_typ``, ``_fast``
     - parasitics per corner, coupling capacitance kept
     - OpenRCX with the kit's rules (``flow/handoff_spef.tcl``)
   * - ``senna_doa_slow.lib``, ``_typ``, ``_fast``
     - timing model per corner, functional mode
     - OpenSTA ``write_timing_model``, one session a corner (``flow/handoff_liberty.tcl``)
   * - ``senna_doa_func.sdc``, ``senna_doa_shift.sdc``
     - constraints by mode, stand-alone
     - OpenSTA ``write_sdc`` on the routed database (``flow/handoff_sdc.tcl``)
   * - ``senna_doa.sha256``
     - checksums of the views and of the database and GDS that they come from
     - ``make handoff``

* Parasitics are extracted with the kit's rules (``rcx_patterns.rules``) and the technology LEF's cut resistances
  (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4.0 ohm, TopVia2 2.2 ohm), because the database carries the platform's
  estimate values of a tenth of that.
* The rules are nominal. The extracted capacitance, coupling and to ground, is scaled by 1.12 at slow, 1.00 at
  typical and 0.88 at fast, the factors of the flow's own extraction.
* Each timing model is written in a session with that corner alone, because with several corners loaded
  ``write_timing_model`` gives the fast view the slow corner's clock-to-output delays.
* The timing models are read without the SDC's input drivers, which ``write_timing_model`` would count into every
  arc. Their arcs are referred to the block's pins and contain the block's clock insertion delay.
* ``res_data[7]`` to ``res_data[3]`` have no arc in the base's models, since they are tied to 0.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.00
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

The views are released from the database of a signed-off run. ``senna_doa.sha256`` names that database and its GDS
by checksum, and Runs gives the run that wrote them.

Constraints
-----------

The project's constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``) take their port budgets from the
sign-off installation's procedure ``at_mean_arrival``, which an integrator does not have. The hand-off reads each mode
on the routed database with the slow, typical and fast parasitics loaded, and writes what the timer holds as plain
commands.

* Input and output delays carry ``-reference_pin`` with the clock pin of the register whose clock arrival lies
  nearest the mean at all three corners. A delivered SDC therefore belongs to its revision's netlist.
* Clocks are propagated. Case analysis, uncertainty, derates, drivers, loads and exceptions are those of the
  project's constraints.
* No delivered SDC sources another file.

``make handoff`` then reads each delivered SDC into a fresh OpenSTA session with the delivered netlist, the slow SPEF
and the kit's slow Liberty (``scripts/handoff_sdc_check.py``). The check fails on any warning or error (an unknown
command, an object that matches nothing, a missing file), on any ``source`` line, and on a worst setup or hold slack
more than 1 ps from the one that the writing session read with the project's constraints. It also reads the typical
and fast SPEF on the netlist and the three timing models, each in a session of its own. ``make handoff-sdc-check-bad``
(part of ``make handoff``) feeds the check damaged copies of the functional SDC (an unknown command, an unknown port,
a ``source`` of the sign-off procedures, a missing file, a 7.20 ns clock) and fails unless the check rejects each.

.. list-table:: Hand-off of release 1.0.3, from the databases of run P36
   :header-rows: 1

   * - revision and mode
     - worst setup at slow
     - worst hold at slow
     - read check
   * - base, ``func``
     - 0.1280 ns (the writing session: 0.1280 ns)
     - 0.0626 ns (0.0626 ns)
     - 810 commands, 526 port delays, no warning
   * - base, ``shift``
     - 17.3438 ns (17.3438 ns)
     - 0.0626 ns (0.0626 ns)
     - 805 commands, 526 port delays, no warning
   * - revision, ``func``
     - 0.1130 ns (0.1130 ns)
     - 0.0626 ns (0.0626 ns)
     - 812 commands, 526 port delays, no warning
   * - revision, ``shift``
     - 17.3426 ns (17.3426 ns)
     - 0.0626 ns (0.0626 ns)
     - 805 commands, 526 port delays, no warning

The slack figures show that the views reproduce the constraints. They are not a timing result of the block, which
is signed off at slow and fast with 5% derates.

Clocks and resets
-----------------

* ``clk_core`` 137 MHz (7.30 ns) and ``clk_csr`` 50 MHz (20.0 ns) are asynchronous. Both enter on the south edge.
* In scan shift (``test_mode`` = 1, ``scan_en`` = 1) ``clk_core`` runs at 25 MHz (40.0 ns) and also clocks the
  register block. Outside test ``scan_en`` and ``test_mode`` must be 0.
* ``rst_n`` is active low and asserted asynchronously. Each domain releases it through its own 2-flop synchronizer.
  Hold it low for at least 40 ns.
* The core domain leaves reset three ``clk_core`` edges after ``rst_n`` rises (four when the rise falls inside the
  first stage's recovery window), through one release register for each unit behind the synchronizer. The register
  domain leaves reset two or three ``clk_csr`` edges after the rise. The release registers are in the RTL from after
  run P19, so P19's database still releases the core domain two edges after the rise.
* The SRAM contents survive a reset, so the sine and cosine tables need loading only after power-up, or after a reset
  that asserts during a table write.

Timing at the boundary
----------------------

Every budget counts from the mean arrival of the clock at the block's registers, not from the clock pin. The SoC's
clock tree must therefore balance the block's insertion delay (registers at 2.89 ns from the pin at slow on the
extracted parasitics, 2.66 to 3.15 ns, run P36) against the neighbours' registers.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
     - input and output delay outside the block
   * - ``snap_*``
     - west
     - ``snap_valid``, ``snap_ready``, ``snap_last``, ``snap_data[63:0]``, ``snap_desc[31:0]``
     - ``clk_core``
     - 2.9 ns
   * - ``res_*``
     - south
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - ``clk_core``
     - 3.65 ns
   * - ``csr_*``
     - south
     - ``csr_req``, ``csr_ack``, ``csr_we``, ``csr_addr[11:0]``, ``csr_wdata[31:0]``, ``csr_rdata[31:0]``
     - ``clk_csr``
     - 9.0 ns
   * - test and reset
     - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 3.65 ns in ``func``, 10.0 ns of 40.0 ns in ``shift``

* A budget binds both directions of its interface: ``snap_ready`` is held to 2.9 ns and ``res_ready`` to 3.65 ns.
* In ``shift`` every port is held to 10.0 ns of the 40.0 ns clock. ``scan_en`` is timed there as data, for setup
  and hold, to every scan flop's select pin and every clock gate's test enable, and the functional paths are timed
  with it at 40.0 ns. Only ``test_mode`` is held by case analysis.
* Every minimum input and output delay is 0 ns.
* Inputs are driven by the equivalent of ``sg13g2_buf_4``, and outputs are loaded with 10 fF.
* ``rst_n`` paths are bounded by one core period (7.30 ns, latency aside) and have no hold check. Both register port
  crossings are bounded the same way.

Outline and notch
-----------------

* The block's bounding box is 2,390 x 2,390 um. The notch is x 1,434 to 2,390 um, y 1,314.5 to 2,390 um.
* In the block's database the notch is closed by a hard placement blockage and routing obstructions on every layer,
  Metal1 to TopMetal2, and holds no row, cell, wire, strap or pin. The GDS has only the boundary (layer 189/4) there.
* The abstract's obstructions cover the L alone, on Metal1 to TopMetal1, and an ``OVERLAP`` polygon gives the L. The
  notch is thus free on every layer for the memory controller.
* Signal pins are on the west edge (``snap_*``, Metal3) and the south edge (the rest, Metal2). The north, east and
  notch edges carry no signal pin.

Power
-----

* The supply pins are the grid's vertical TopMetal1 straps, 32 for VDD and 32 for VSS, 3.0 um wide, each net every
  75.6 um. Under the notch they end at its south edge.
* Nothing of the block lies above TopMetal1: signals use Metal1 to Metal5, and the grid Metal1, Metal5 and TopMetal1.
  TopMetal2 over the block belongs to the SoC, whose grid must land on every TopMetal1 strap.
* The block's share of the static drop is 3% per rail, from its TopMetal1 pins to its cells. The drop of the SoC's
  grid down to those pins comes on top and must fit the SoC's own share.
* Power and drop are measured at full load: the workload run's activity from its first snapshot beat to its last
  result, one detection every 222 cycles, with the table load before the first beat left out.

.. list-table:: Power at typical (1.20 V, 25 C) and static drop at full load, sign-off of run P36
   :header-rows: 1

   * - group
     - base
     - revision
   * - clock tree and clock gates
     - 18.52 mW
     - 18.52 mW
   * - registers
     - 16.74 mW
     - 16.73 mW
   * - combinational logic
     - 18.60 mW
     - 18.57 mW
   * - SRAM macros
     - 14.40 mW
     - 14.39 mW
   * - total
     - 68.26 mW
     - 68.21 mW
   * - of the total, leakage
     - 0.02 mW
     - 0.02 mW
   * - static drop, VSS
     - 0.135% (1.62 mV)
     - 0.135% (1.62 mV)
   * - static drop, VDD
     - 0.086% (1.04 mV)
     - 0.086% (1.04 mV)

Revision with the step limit and convergence flag
-------------------------------------------------

The revision adds the step limit and the convergence flag (Senna-DOA functional specification, section "Revision
with the step limit and convergence flag") as functional changes on the routed base. Pins, macros, power grid and
clock tree are frozen. Sign-off's ``frozen`` check holds the pins, macros, placement, clock tree and the grid's
TopMetal1 straps with their vias; ``make eco-supply-grid`` holds every other supply shape and via, from the Metal1
rails to the memories' Metal5 straps, and the supply pins, shape by shape against the base (run P36: 76,611
shapes in both revisions, none added or removed).

.. list-table::
   :header-rows: 1

   * - item
     - base
     - revision
   * - pins, abstract
     - as above
     - unchanged
   * - ``res_data[7]``
     - constant 0, no arc in the timing models
     - convergence flag, timed like ``res_data[8]``
   * - ``STATUS`` bit 2
     - reserved, reads 0
     - sticky convergence bit, cleared by writing 1
   * - azimuth and Doppler results
     - Newton steps
     - steps clamped to half an FFT bin and a quarter Doppler bin, gradient step where the Hessian is not negative
       definite

* The result format change (bit 7) is for the point-cloud packer's owner to approve, and the revision belongs to the
  next stepping.
* The step limit waits for the customer's closely spaced target tests, so the sample build ships the base.
* The revision's functional constraints add two-cycle paths from the gradient and azimuth step registers to the
  estimate registers (``eco/update_path.sdc``), which the delivered ``senna_doa_func.sdc`` of the revision carries.
  They are internal to the block, so the timing models and port budgets are those of the base.
* The revision's views are made by ``make handoff`` from the flow variant ``eco``, in ``build/handoff/eco/``.

Antenna geometry
----------------

The block assumes the virtual array of the functional specification (section "Virtual array"): receive channels half
a wavelength apart and transmitters 8 half-wavelengths apart, element index ``8 m + r``. The detector must deliver
receive channel r as beats ``2r`` and ``2r + 1`` and TX slot m in the word positions that the specification gives. An
antenna with another spacing needs the channels reordered in the detector, since the block has no reordering table.

Software
--------

After reset, write tables A and B (256 words each) and then ``CONTROL`` = 1 (Senna-DOA interface, section "Boot
sequence"). The block reports the worst cycle counts of its pipeline in the performance registers, which software may
read at any time.
