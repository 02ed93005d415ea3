=====================
Jaipur-DBF description
=====================

Jaipur-DBF is a beamforming chip for a digital-array satellite terminal, built in IHP SG13G2 with a
3.3 V pad ring. It takes 48 array elements over a source-synchronous bus, forms four independently
steered beams with decision-directed normalized LMS, and sends each beam's QPSK symbols to the modem
over a byte-wide output bus. The core runs at 155 MHz (6.45 ns).

The chip has two levels. ``dbf_chip`` is the full chip: the pad ring, the shared top logic
(``dbf_core``) and four instances of the beam partition ``dbf_beam`` (``u_beam0`` to ``u_beam3``).
``dbf_beam`` is hardened once and placed four times. What is seen at the ports and registers is in
the interface description (``doc/interface.rst``).

RTL freeze
----------

The RTL of both levels is frozen at commit ``541e6b7``. Coverage of the testbench runs was 99.6% of
lines and 98.7% of branches at that point, and every run passed at both levels. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it
gives that reason. The die outline that the utilizations give is 3101 x 3562 um with a core of
2380.8 x 2838.8 um, and the beam partition is 1000.32 x 1307.88 um (``doc/physical_chip.rst`` and
``doc/physical_beam.rst`` derive both).

Revision 3
----------

Revision 3 is the next base-layer tape-out. Its RTL holds revision 2's function: ``DROP_COUNT``
saturates at 0xFFFF, and ``ID`` reads 0xDB34 with the revision field at 3 (``doc/interface.rst``,
Revision 3). Its layout narrows the grid's via stacks over the top logic so that the spine and the
east column keep their Metal4 tracks, repairs hold on the routed chip, gives every spare group
tie cells, four-input gates and flops on each clock domain, and places decap cells in the beam. The
die, the core, the beam outline and the pad ring are those of 1.2. The plan and its sizes are in
``doc/physical_chip.rst`` and ``doc/physical_beam.rst`` (Revision 3 layout plan), and release 1.3.1
(commit ``eee4c51``) builds revision 2 on the 1.2 layouts.

Data formats and rates
----------------------

Each element pad carries one element. A sample is 8 bits, I[3:0] then Q[3:0], most significant bit
first, two's complement, sent one bit on each edge of the 50 MHz bus clock ``ebus_clk``. A sample
therefore takes 80 ns (four bus cycles), and the bus delivers 12.5 Msps an element. Two samples make
one QPSK symbol, so each beam produces 6.25 Msym/s.

A beam combines one full 48-element sample every 48/L core cycles, where L is the lane count
(``LANES`` in ``rtl/common/dbf_pkg.sv``). At L = 4 that is 12 cycles, or 12.92 Msps, against the
12.5 Msps that the bus delivers, so the combiner is busy 97% of the time. Vectors start only on a
free-running grid of 48/L cycles. At the bus rate about one grid slot in 30 stays empty.

The output bus carries 8 bits on each rising edge of ``obus_clk`` (155/4 = 38.75 MHz). Four beams of
6.25 Msym/s in frames of one header byte and 16 symbol bytes need 26.6 MB/s, which is 69% of the
bus.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Unit
     - Clock
     - Function
   * - ``ebus_capture``
     - ``ebus_clk``
     - One rising-edge flop and one inverted-clock flop for each element, placed beside the pad
   * - ``ebus_deser``
     - ``ebus_clk``
     - Word framing with the common slip, raw capture
   * - ``ebus_fifo``
     - both
     - Four vectors of 384 bits, Gray pointers, whole-vector drop when full
   * - ``array_power``
     - ``clk_core``
     - Array-power estimate and the step normalization word
   * - ``broadcast``
     - ``clk_core``
     - Sends one vector a grid slot to the four beams in groups of L samples
   * - ``spi_slave``
     - ``spi_sck``
     - SPI mode 0 slave with a held transfer word and toggles
   * - ``regfile``
     - ``clk_core``
     - Global registers, soft resets, beam register forwarding, status
   * - ``mbist``
     - ``clk_core``
     - March C- over all 16 macros in parallel
   * - ``framer``
     - ``clk_core``
     - Per-beam symbol FIFOs and output frames, ``obus_clk`` divider
   * - ``beam_lane``
     - ``clk_core``
     - Weights of 48/L elements, combine and update multiply-accumulate, sample memory access
   * - ``beam_sum``
     - ``clk_core``
     - Adds the lane sums into the combined sample y
   * - ``beam_interp``
     - ``clk_core``
     - Timing interpolator, Gardner detector, timing loop
   * - ``beam_derot``
     - ``clk_core``
     - Carrier NCO, derotation, phase detector, carrier loop
   * - ``beam_slicer``
     - ``clk_core``
     - QPSK decision, soft output, error in the derotated frame, lock
   * - ``beam_error``
     - ``clk_core``
     - Rotation back, normalized step, re-timing to the stored vector
   * - ``beam_ctrl``
     - ``clk_core``
     - Beam registers, vector and symbol sequencing, memory schedule, BIST collar

.. include:: spec_top_bus.rst

.. include:: spec_top_control.rst

.. include:: spec_beam_lanes.rst

.. include:: spec_beam_loop.rst

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Source and reach
   * - ``clk_core``
     - 6.45 ns
     - East pad at mid edge, root in the east column, trunk along the spine to the hub. The four
       beam clock pins lie at the hub corners.
   * - ``ebus_clk``
     - 20 ns
     - West pad at the south end of the west edge. One tree along the capture strips and to the
       hub's deserializers and FIFO write side. Data on both edges.
   * - ``spi_sck``
     - 100 ns
     - East pad, ``spi_slave`` only.
   * - ``obus_clk``
     - 25.8 ns
     - Divider flop in ``framer`` to its output pad. Data changes one core cycle after its rising
       edge, so setup has 19.35 ns less pad skew against the 10 ns output delay.

In scan shift (mode ``shift``) every clock pin runs at 25 MHz (40 ns).

Resets
------

``rst_n`` resets the core and bus domains through a synchronizer for each, asserted at once and
released on the domain's clock. Soft resets in ``regfile`` reset the bus domain alone, each beam
alone, and the framer alone. The SPI shift logic is reset while ``spi_csn`` is high. In test mode the
reset synchronizers are bypassed so that scan controls every flop's reset. The interface description
gives what each reset does at the ports.

Power grid and IR drop
----------------------

The static IR-drop limit is 2% (24 mV) on VDD and on VSS at 1.25 times the peak-workload power. The
workload runs at the bus rate (12.5 Msps), while the peak is the lanes' full rate (12.92 Msps), so
scaling power with the rate, 2% at 1.25 times peak is 2/1.25/1.034 = 1.55% at the workload. This is
shared out as 0.9% to ``dbf_chip`` (pads to the beam pins and top cells) and 0.6% to ``dbf_beam`` (its
pins to its cells), since the drops of the two levels add. Electromigration is held at 70% of the
technology's DC current limit at 1.25 x 1.034 times the workload's currents.

.. include:: physical_beam.rst

.. include:: physical_chip.rst

Test
----

Full scan uses seven chains, each in one clock domain and shifted by its own clock pin at 25 MHz:
``scan_in[0]`` to ``scan_in[3]`` through ``u_beam0`` to ``u_beam3``, ``scan_in[4]`` through the top
core domain, ``scan_in[5]`` through the bus domain with the inverted-clock flops first, and
``scan_in[6]`` through the SPI domain. Clock gates are ``sg13g2_slgcp_1`` behind the wrapper
``dbf_clock_gate``, opened by ``scan_en``. ``test_mode`` bypasses the reset synchronizers and holds
the macros idle. Memory BIST is started and read over SPI and holds the beams idle while it runs.
