Verification
============

The top-level testbench ``dbf_chip_tb`` drives ``dbf_chip`` at its pins and nothing else. It was
written from the interface description (``doc/interface.rst`` and ``doc/interface_beam.rst``) and the
reference models, not from the RTL. Every run checks itself and ends with ``BENCH PASS`` or
``BENCH FAIL``. The same testbench also serves ``dbf_beam``, which sign-off reaches as ``dut.u_beam0``.

Running it
----------

Sign-off builds the testbench in Verilator and runs each run named in ``designs/dbf_chip.json``:

.. code-block:: sh

   signoff run signoff/dbf_chip.toml --only design,bench
   signoff run signoff/dbf_beam.toml --only design,bench

The expected data come from the reference models. After a change to a model, write them again and
commit the files under ``tests/cases/bench``:

.. code-block:: sh

   python3 model/gen_cases.py             # slip, tracking and resets
   python3 model/gen_cases.py tracking    # one case

To repeat one run, use the command that sign-off leaves beside its log
(``bench/run.test=NAME.log.cmd`` in the sign-off output folder). ``+cases=DIR`` reads the case files
from another folder. ``tests/cases/bench_bad`` holds an expected symbol with one wrong bit, and the
``slip`` and ``bist`` runs must fail on it.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/dbf_chip_tb.sv``
     - clocks, chip reset, register access, raw capture and slip search, watchdog, run selection
   * - ``tb/dbf_chip_tb_runs.svh``
     - the runs and their checks
   * - ``tb/ebus_driver.sv``
     - serializes one sample word an element, MSB first, one bit after each ``ebus_clk`` edge, from a
       known word, random data or a table of vectors, and can move its word boundary by whole bits
   * - ``tb/spi_master.sv``
     - SPI mode 0 frames, with aborted frames and an adjustable CSN end. It checks that ``spi_miso`` is
       low outside read data
   * - ``tb/obus_receiver.sv``
     - samples ``obus_valid`` and ``obus_data`` on the rising edge of ``obus_clk``, keeps whole frames
       as per-beam symbol streams, and checks the frame sequence numbers and the bus timing
   * - ``model/gen_cases.py``
     - element data and expected symbols, from ``model/beam.py``, ``model/top_bus.py`` and
       ``model/top_control.py``

Clocks run at the periods of the constraints: ``clk_core`` 6.45 ns, ``ebus_clk`` 20 ns and
``spi_sck`` 100 ns. Only the ``capacity`` run changes a period (``ebus_clk`` 18 ns). ``rst_n`` falls
0.1 ns after time 0, before the first clock edge, and ``spi_csn`` rises 1 ns after time 0. A
two-state simulator applies an asynchronous reset only on its edge, so a reset held from time 0
would leave the flops at their start values. The bench changes
``ebus_data`` 2 ns after each bus clock edge and samples ``spi_miso`` just before each rising edge of
``spi_sck``. ``test_mode``, ``scan_en`` and ``scan_in`` are held low.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - What it does and checks
   * - ``workload``
     - Bus at 50 MHz, all four beams with their reset configuration (LMS and both loops on), full-scale
       random samples for 1,200 words. Prints ``FIGURE dropped_vectors`` from ``DROP_COUNT`` and fails
       on any drop. Checks each beam's vector, symbol and update counters (an update for every symbol)
       and the symbols received. This is the power run. It prints ``FIGURE power_from_ns`` and
       ``FIGURE power_to_ns`` around the busy part.
   * - ``capacity``
     - Bus at 55.6 MHz, so that samples always wait and the FIFO drops vectors. Reads each beam's
       ``VECTOR_COUNT`` twice, about 1,100 vectors apart, and divides the core cycles between the two
       SPI request edges by the count. Prints the slowest beam as ``FIGURE sample_cycles``.
   * - ``peak``
     - The peak workload of the Requirements. Bus at 52.6 MHz, just above the 51.7 MHz at which the
       lanes' grid of 12 core cycles is full, all four beams with their reset configuration and
       full-scale random samples. After 400 words the bus FIFO must have dropped a vector, so samples
       always wait. ``FIGURE power_from_ns`` and ``power_to_ns`` bound 1,200 words without register
       access. Each beam must take a vector every 12.05 core cycles or less across them (``FIGURE
       sample_cycles``), the FIFO must drop more in the window, and every symbol must give an update
       with no error discarded. Sign-off does not run it. ``make peak-power`` takes its activity
       (``runs/power_peak.rst``), and ``+bus_period_ns`` lets a bad case run the bus slower.
   * - ``tracking``
     - Two QPSK satellites that move by more than half a beam width, with symbol-rate offsets of
       +0.1% and -0.08% and carrier offsets, on a 6 x 8 array. The first 48 vectors are weak, so the
       norm word starts on its clamped branch. Beams 0 and 1 start from the reset weight and take the
       stronger satellite. Beams 2 and 3 start with it cancelled and take the other one. Every beam
       also gets a small weight on element 27. All four beams must equal ``model/beam.py`` in every symbol, hold the lock flag in
       every frame after the model locks, and show lock in ``FRAMER_STATUS``. After the last vector the
       counters, the loop registers and three weights of each beam must equal the model's.
   * - ``resets``
     - Random data with three beams on fixed weights and both loops off. Resets in mid-traffic,
       one at a time: beam 2, the bus domain, the framer, SPI frames aborted by ``spi_csn``, and the
       chip. Each is followed by an access in the first possible cycle. After the chip reset, beam 0
       takes the table again and must show no vector from before the reset.
   * - ``spi``
     - Every register kind and reset value, unused addresses and bits, the four beam windows, weight
       staging, reads in beam reset, frames 100 ns apart, writes aborted at edges 5, 20 and 31, reads
       aborted at edges 12 and 30, edges after the end of a frame, CSN raised 10 ns after the last edge,
       frames across both edges of ``rst_n``, and the first frame after each reset.
   * - ``bist``
     - Starts refused with a beam enabled or in reset, a full run with a beam reset, an enable and a
       second start written during it, the pass flags of all 16 macros, beams taking vectors after the
       run, and a chip reset during a run.
   * - ``slip``
     - Four chip resets, each with the bus moved against the core and the words moved against the
       bus. Each time the slip is found from two raw captures of a known word, loaded, and the framing
       is checked through beam 0. Then, in mid-traffic, a wrong slip, a jump of the words by 3 bits
       and a new slip search. Beams 1 to 3 hold zero-sum weights throughout, so any vector that mixes
       two framings shows.
   * - ``reset_phases``
     - Resets with no clock edge inside them, or landing in each cycle of a pattern. A raw capture
       followed by a chip reset of 2 ns in test mode, after which ``RAW_CONTROL``, ``RAW_WORD`` and
       ``CONTROL`` must read 0. Twelve bus resets with the element bus stopped, each landing in another
       cycle of the vector grid, across which ``VECTOR_COUNT0`` must not change. Then 24 chip resets
       of 2 ns in test mode, each one core cycle later in beam 2's symbol pattern, after each of which
       beam 2's ``DROP_COUNT`` must read 0.

How the checks work
-------------------

Comparison with the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beam's symbol stream is a function of the vectors it takes, so the bench must know the first one.
The ``tracking`` and ``resets`` runs therefore write the configuration with ``BUS_RESET`` set, enable
the beams, and start the vector table at the word after the bus leaves reset. The table starts with
zero vectors. Their number ahead of the data is known only to a few words from outside, and zero
vectors keep the array-power estimate at its reset value, so the generator writes the expected
symbols for each count from 0 to 7. The ``tracking`` run passes when one count gives every symbol
of all four beams.

The ``tracking`` run then stops ``ebus_clk`` five cycles into the word after the table, so every beam
takes exactly the table and nothing more. ``VECTOR_COUNT``, ``SYMBOL_COUNT``, ``UPDATE_COUNT``,
``DROP_COUNT``, ``RING``, ``STATUS``, the four loop registers, and weights 0, 27 and 30 are then read and
compared with the model's state after the same vectors. These 16-bit and 18-bit values show an
arithmetic difference long before it reaches a 4-bit soft symbol.

Beams with fixed weights
~~~~~~~~~~~~~~~~~~~~~~~~

With both loops and the update off (``CONTROL`` = 0) and ``MU_INIT`` = 0x8000, a beam makes one symbol
every two vectors from a window of four. The ``resets`` run gives each beam a weight of 1.0 on element
0 and one more weight on an element in another group, so a vector torn between groups changes the
symbol. The bench repeats this arithmetic itself. The generator checks it against ``model/beam.py``
over 400 symbols of each beam, and writes the interpolator coefficients and the derotator's
cosine and sine for the bench to use.

From the received symbols the bench rebuilds the sequence of table vectors each beam took. It must
start once, run on one vector at a time, skip forward exactly once at the bus reset, and may lose
symbols only where the framer was reset. A repeated or stale vector has no continuation that fits
the next eight symbols, and fails the run. The skip must start within the four vectors before the
bus reset write lands and resume one to three vectors after its release lands, and all three beams
must skip the same vectors.

Beam 2 is reset and released in mid-traffic. It then runs its reset configuration, so its symbols
are compared with ``model/beam.py`` started at each of 12 table vectors around the release.

Bus timing
~~~~~~~~~~

The receiver checks that ``obus_clk`` has a period of four core cycles and is high for two, and that
``obus_data`` and ``obus_valid`` change exactly one core cycle after its rising edge. This holds
during the framer reset as well, so a frame cut by the reset must end at a byte boundary.
``obus_data`` must be 0x00 whenever ``obus_valid`` is low. After the chip reset ``obus_clk`` must rise
within four core cycles.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Id
     - Covered by
   * - R1
     - ``tests/error_path``, which measures the error path in cycles and fails above 16
   * - R2
     - ``spi``: reads of every register kind at 10 MHz, back to back
   * - R3
     - ``spi``: the first frame after the chip reset, aborted frames, CSN raised 10 ns after the last
       edge, frames across ``rst_n``. ``resets``: aborted frames in mid-traffic change no register
   * - R4
     - ``slip``: slip search after each chip reset, a slip change and a word jump in mid-traffic with
       zero-sum beams. ``resets``: the framing holds across the bus reset without a new search
   * - R5
     - ``resets``: bus reset in mid-traffic, vector sequence rebuilt from three beams, no repeated or
       stale vector, ``DROP_COUNT`` cleared
   * - R6
     - ``bist``: beam reset and enable written during BIST are refused and flagged, and BIST passes
   * - R7
     - ``resets``: beam 2 released in mid-traffic equals the model from the next vector
   * - R8
     - Global route of ``dbf_chip`` (overflow) and ``scripts/check_floorplan.py`` (channel width)
   * - R9
     - Placement of ``dbf_chip``, with the hub utilization from ``scripts/check_floorplan.py``
   * - R10
     - ``workload`` (``bench_dropped_vectors``) and ``capacity`` (``bench_sample_cycles``)
   * - R11
     - Sign-off IR drop at both levels and the electromigration script
   * - R12
     - Sign-off electrical check at ``dbf_chip``
   * - R13
     - ``tracking``: the symbol-rate offsets move each beam's symbol instant by a sample 10 to 17
       times, so errors come one or three vectors apart while the memories run their fixed schedule.
       The memory-port assertion in the beam
   * - R14
     - ``resets``: the framer reset keeps ``obus_clk`` running and the bus idle, and frame numbers
       start again at 0
   * - R15
     - The lane and memory mapping in ``model/beam_lanes.py`` and the parameter package
   * - R16
     - ``model/convergence.py`` and ``tracking``
   * - R17
     - ``slip``: raw captures at four bus and core phases, two captures of each must agree

Results
-------

The table gives ``signoff run signoff/dbf_chip.toml --only design,bench`` on the RTL of 2026-12-22
(02:30). The design and bench checks passed, with 12 of 12 bench items. All seven runs together
simulate 2.8 ms of chip time. Sign-off reported ``rtl_simulation_s`` = 19.9 (processor seconds,
Verilator, one thread) on a machine with a load of 9; the same runs took 10.5 s on a quieter one.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Run
     - Chip time
     - Core cycles
     - Result
   * - ``workload``
     - 211 us
     - 32,763
     - pass, ``FIGURE dropped_vectors 0``
   * - ``capacity``
     - 140 us
     - 21,682
     - pass, ``FIGURE sample_cycles 12.00``
   * - ``tracking``
     - 877 us
     - 135,991
     - pass, four beams equal the model over 2,384 symbols each, and in every register read after
       the data
   * - ``resets``
     - 269 us
     - 41,639
     - pass, the skip at the bus reset ran from vector 796 to 842, with the writes landing at 798
       and 840
   * - ``spi``
     - 686 us
     - 106,377
     - pass
   * - ``bist``
     - 221 us
     - 34,258
     - pass
   * - ``slip``
     - 422 us
     - 65,376
     - pass

``signoff run signoff/dbf_chip.toml --only bench,coverage,mutants -j 4`` on 22 December 2026, on
commit ``6c55c20`` with the ``reset_phases`` run added, gave 99.63% of lines and 99.35% of branches,
and caught 28 of 30 mutants over all modules (bar 26) and 16 of 20 in control logic (bar 14). The
``reset_phases`` run catches three that the other runs miss. Two are flops that lose their reset
(``upd_valid_d`` in beam 2 and ``raw_done_seen`` in ``regfile``), which show only under a reset with
no clock edge inside it, as a test-mode reset is. The third is the FIFO's write-pointer synchronizer
without its reset, which passes a zero vector to the beams when the bus reset lands in the last
cycle of a grid slot. Two survivors are left. Bit 3 of ``beam_sum``'s rounding adder held at 1
changes no output, which ``make mutant-proofs`` proves on ``beam_sum`` (and the same proof refuses
bit 7). The clock gate of lane 1's active error in beam 0, held open outside reset, reloads the error
from the same queue entry, which no push can overwrite during an update because the queue never
holds three waiting errors. The equivalence tool gave no answer on ``dbf_beam`` in 20 minutes, so
that one is argued, not proved.

The bench does not cover scan shift, BIST on a faulty memory (the kit's memory model cannot be made
faulty from the pins), a full framer FIFO (the output bus is faster than the four beams together),
the ``test_mode`` side of the reset multiplexers, or the timing of the pads.

Every run also passed from three random start states of all flops and memories (Verilator's
``+verilator+rand+reset+2`` with seeds 3, 5 and 7), as gate simulation will start them.
