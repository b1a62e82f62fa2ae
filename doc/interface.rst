Senna-DOA interface
===================

Senna-DOA has three interfaces: the snapshot stream from the CFAR detector on the west edge, the result stream to
the point-cloud packer on the south edge, and a request/acknowledge register port on the south edge. The stream
interfaces run on ``clk_core`` (137 MHz) and the register port on ``clk_csr`` (50 MHz), which is asynchronous to it.
What the block computes is specified in the Senna-DOA functional specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 7.30 ns
   * - ``clk_csr``
     - in
     - 1
     - 
     - register clock, 20.0 ns, asynchronous to ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset, active low, asserted asynchronously
   * - ``snap_valid``
     - in
     - 1
     - core
     - a snapshot beat is offered
   * - ``snap_ready``
     - out
     - 1
     - core
     - the beat is taken in this cycle if ``snap_valid`` is high
   * - ``snap_last``
     - in
     - 1
     - core
     - last beat of a detection
   * - ``snap_data``
     - in
     - 64
     - core
     - one word of one receive channel
   * - ``snap_desc``
     - in
     - 32
     - core
     - descriptor, sampled with ``snap_last``
   * - ``res_valid``
     - out
     - 1
     - core
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - core
     - the packer takes the result in this cycle if ``res_valid`` is high
   * - ``res_data``
     - out
     - 64
     - core
     - result word; bit 7 is the convergence flag in the revision with the step limit and convergence flag only,
       and 0 in the base
   * - ``csr_req``
     - in
     - 1
     - csr
     - register request
   * - ``csr_ack``
     - out
     - 1
     - csr
     - register acknowledge
   * - ``csr_we``
     - in
     - 1
     - csr
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 12
     - csr
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - csr
     - write data
   * - ``csr_rdata``
     - out
     - 32
     - csr
     - read data
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in operation
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - core
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core
     - scan chain outputs

Stream handshakes
-----------------

Both streams transfer a word at every rising edge of ``clk_core`` at which valid and ready are both high. A sender
keeps valid high and its data unchanged until the transfer, and valid never waits for ready. The block follows these
rules on ``res_valid`` and expects them on ``snap_valid``. ``snap_ready`` and ``res_valid`` come straight from
flip-flops. ``snap_ready`` may rise and fall in any cycle, also in the middle of a detection: it is low while the store
has no free slot, while ``enable`` is 0, during reset and in the cycle in which gather reads the store (two cycles per
detection).

Register port
-------------

The register port uses a four-phase handshake on ``clk_csr``.

1. The host sets ``csr_we``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``. They stay unchanged until
   ``csr_ack`` is high.
2. The block performs the access and raises ``csr_ack``. For a read ``csr_rdata`` is valid while ``csr_ack`` is high.
3. The host lowers ``csr_req``.
4. The block lowers ``csr_ack``. The next request may start once ``csr_ack`` is low.

For a register access ``csr_ack`` rises at most 6 ``clk_csr`` cycles after the first rising edge of ``clk_csr`` that
samples ``csr_req`` high, also for a request raised as soon as ``csr_ack`` is low. A table access takes at most 7 such
cycles and in addition its wait for a free cycle of the table's port (at most 68 ``clk_core`` cycles), rounded up to
whole ``clk_csr`` cycles, so at most 32 cycles in all. ``csr_rdata`` keeps the last read value when ``csr_ack`` is
low, and is 0 from reset until the first read.
Accesses are served one at a time, in the order of the handshakes, so two accesses to one address never overlap.

Registers
---------

Addresses are word addresses. An address not listed reads 0 and ignores writes. Bits not named read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5D0A0001
     - block identifier and revision
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``; bit 1 ``clear``, which acts once when 1 is written and reads 0
   * - 0x002
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 framing error, bit 1 singular step, bit 2 reserved (0) in the base and convergence in the revision with
       the step limit and convergence flag only; sticky, cleared by writing 1; bit 8 (RO) busy: a detection is
       stored or in the pipeline, or a result is offered. A partly received detection and dropped beats do not set
       it.
   * - 0x003
     - ``RESULTS``
     - RO
     - 0
     - results taken by the packer, 32 bits, wrapping
   * - 0x004
     - ``DISCARDS``
     - RO
     - 0
     - detections discarded by framing, 16 bits, wrapping
   * - 0x005
     - ``PERF_ITER``
     - RO
     - 0
     - worst refiner iteration since reset, in ``clk_core`` cycles (8 bits)
   * - 0x006
     - ``PERF_LOOP``
     - RO
     - 0
     - worst snapshot-buffer loop since reset, in cycles (10 bits)
   * - 0x007
     - ``PERF_DESC``
     - RO
     - 0
     - worst descriptor wait since reset, in cycles (10 bits)
   * - 0x008
     - ``PERF_TABLE``
     - RO
     - 0
     - worst table access wait since reset, in cycles (8 bits)
   * - 0x800 to 0xBFF
     - ``TABLE_A``
     - RW
     - kept
     - word ``addr[7:0]`` of sine and cosine table A
   * - 0xC00 to 0xFFF
     - ``TABLE_B``
     - RW
     - kept
     - word ``addr[7:0]`` of sine and cosine table B

The status bits are set in ``clk_core`` and read through the register port. A write of 1 to a status bit in the same
core cycle in which the bit is set again leaves it set. A status write takes effect in the core cycle in which the
request arrives there, and ``clear`` in the core cycle after it, both before the acknowledge.

In the revision with the step limit and convergence flag only, status bit 2 is set in the core cycle in which a result
with ``res_data[7]`` = 1 enters the result register, and reset clears it. A read of ``STATUS`` returns the bits as
they stand at the start of the core cycle in which the request arrives. The flag is specified in the Senna-DOA
functional specification, section "Revision with the step limit and convergence flag".

Boot sequence
-------------

1. Release ``rst_n`` (low for at least 40 ns).
2. Write the 256 words of table A and of table B (Senna-DOA functional specification, section "Sine and cosine
   tables").
3. Write ``CONTROL`` = 1.

Detections sent before step 3 wait with ``snap_ready`` low.
