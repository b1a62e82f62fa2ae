Integration notes
=================

Senna-DOA is one flat hard block of the corner-radar SoC. It sits beside the CFAR detector (west) and the radar-cube
memory controller, which occupies the block's north-east notch against the range-Doppler FFT. Results go to the
point-cloud packer across the die (south).

Antenna geometry
----------------

The block assumes the virtual array of the functional specification (section "Virtual array"): receive channels half
a wavelength apart and transmitters 8 half-wavelengths apart, element index ``8 m + r``. The detector must deliver
receive channel r as beats ``2r`` and ``2r + 1`` and TX slot m in the word positions that the specification gives. An
antenna with another spacing needs the channels reordered in the detector, since the block has no reordering table.

Clocks and resets
-----------------

* ``clk_core`` 137 MHz (7.30 ns) and ``clk_csr`` 50 MHz (20.0 ns) are asynchronous. Both enter on the south edge.
* ``rst_n`` is asserted asynchronously and released in each domain by the block's own synchronizers. Hold it low for
  at least 40 ns. The SRAM contents survive a reset, so the sine and cosine tables need loading only after power-up.
* In scan shift (``test_mode`` = 1, ``scan_en`` = 1) ``clk_core`` runs at 25 MHz and also clocks the register block.

Timing at the boundary
----------------------

Port budgets are counted from the mean clock arrival at the block's registers, so the SoC's clock tree must deliver
``clk_core`` to the block pin with the insertion delay that the block's timing model states.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay outside the block
   * - ``snap_*``
     - ``clk_core``
     - 2.9 ns
   * - ``res_*``
     - ``clk_core``
     - 3.65 ns
   * - ``csr_*``
     - ``clk_csr``
     - 9.0 ns
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - 3.65 ns in function, 10.0 ns in shift

Ports are driven by the equivalent of ``sg13g2_buf_4`` and loaded with 10 fF in the block's constraints.

Power
-----

The block's supply pins are vertical TopMetal1 straps (VDD and VSS). TopMetal2 above the block belongs to the SoC
grid, which must land on every TopMetal1 strap. The block keeps its own static drop within its share of the SoC's
drop budget (see the implementation plan, section "Power").

Software
--------

After reset, write tables A and B (256 words each) and then ``CONTROL`` = 1 (Senna-DOA interface, section "Boot
sequence"). The block reports the worst cycle counts of its pipeline in the performance registers, which software may
read at any time.
