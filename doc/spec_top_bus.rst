Element bus and broadcast
-------------------------

The element bus side of the top logic takes the 48 element pins, frames their bits into samples,
crosses each 48-element sample vector into the core clock, and broadcasts it to the four beams
together with a step normalization word derived from the array power. It consists of five units:

- ``ebus_capture``, one instance per element (``g_capture[e].u_capture`` in ``dbf_core``), is placed
  beside its pad in the west or south capture strip.
- ``ebus_deser``, ``ebus_fifo``, ``array_power`` and ``broadcast`` sit in the hub at the centre of the
  spine.

``model/top_bus.py`` is the reference for every rule below. Its ``Deserializer`` class follows
``ebus_deser`` register by register, and its functions give the framing, the raw capture, the norm
words and the group order bit-exactly.

Capture
~~~~~~~

Each element sends 8 bits a sample, I[3:0] then Q[3:0], MSB first, one bit on each edge of
``ebus_clk``, the bit on the rising edge first. The kit has no falling-edge flip-flop, so each
``ebus_capture`` holds two flops, ``bit_rise`` on ``ebus_clk`` and ``bit_fall`` on the clock inverted
inside the unit. Only these two wires per element run from the strips to the hub (96 in all), which
keeps the 24 south elements to 48 wires in the channel between the southern beams.

In the hub, ``ebus_deser`` registers each pair on the rising edge. At that edge ``bit_rise`` holds the
bit of the previous rising edge and ``bit_fall`` the bit of the falling edge that followed it, so a
pair is two consecutive bits with the rising-edge bit first.

Framing
~~~~~~~

A 2-bit counter ``phase`` advances on every rising edge of ``ebus_clk``. It is reset by the chip reset
alone, never by the bus soft reset, so the framing found after a chip reset holds until the next one.
The pair in the hub register in a cycle with counter value p has bit-counter values 2p (rising-edge
bit) and 2p+1 (falling-edge bit). Every element has a 9-bit shift register that takes one pair a
cycle, the newest falling-edge bit in bit 0.

All elements share one slip value k (0 to 7). A word is the 8 bits with bit-counter values
k, k+1, ..., k+7 (modulo 8), the first of them the MSB. Its last bit sits in the hub register in the
cycle with counter value ((k + 7) mod 8) >> 1. In that cycle the word is bits [7:0] of the shift
register for an even slip and bits [8:1] for an odd slip.

The deserializer also counts the fresh bits, those in the shift register that arrived after the last
bit of the previous word. A word is delivered (``word_valid`` high for one cycle, all 48 words on
``word_vector``, element e in bits [8e+7:8e]) in the word's last cycle, and only if all of its 8 bits
are fresh. In steady operation that is every fourth cycle. The fresh count starts at 0 when the bus
soft reset ends, and the first pair registered after the release is not counted because its rising
bit is the capture flop's reset value. The first vector after a bus reset is therefore the first
whole word at the current slip whose bits were all taken at or after the first rising edge at which
the capture flops are out of reset.

Slip load
~~~~~~~~~

The slip value is held in ``regfile``, which flips ``slip_toggle`` to send it. The deserializer
synchronizes the toggle, takes ``slip_value`` into a staging register in the cycle after the
synchronized toggle changes, and loads the staged value in the next cycle in which a word is
delivered, or at once while its framing is in reset. The word delivered in that cycle still uses the
old slip. The fresh-bit rule then makes the first word at the new slip the first one whose bits all
come after the last bit of the old word, so no vector mixes two slips and no bit is used twice. The
next word comes 4 to 8 bus cycles after the last old one.

Raw capture
~~~~~~~~~~~

After each chip reset you find the slip from a raw capture of one element while the ADCs send a known
repeating word. ``regfile`` holds the element number in ``raw_select`` and flips ``raw_toggle``
to request a capture. When the synchronized toggle changes, ``ebus_deser`` takes the element number
and waits for the next cycle in which the counter is 0. From that cycle on it shifts 8 pairs of that
element, 16 consecutive bits, into ``raw_word``, the first bit captured in bit 15. One cycle after the
last shift it flips ``raw_done_toggle``. The raw capture is on the chip reset, so a bus soft reset
does not disturb it, and a capture taken while the framing is in reset reads the zeros of the reset
shift register.

Because the capture always starts at a bit whose counter value is 0, the raw bit with index i
(i = 0 for the first bit captured, stored in ``raw_word[15-i]``) has counter value i mod 8, whatever
the phase between the bus, the core and the request. Two captures of one repeating word therefore
give the same 16 bits, and the slip is the index of the known word's MSB::

   k = the i in 0..7 for which raw_word[15-i : 8-i] equals the known word

``slip_from_raw`` in the model applies this rule. A word that equals one of its own rotations (0x00,
0x55 or 0xFF, for example) cannot be placed, so you must choose a known word without that property.
The unit tests use 0x1D.

Vector FIFO
~~~~~~~~~~~

``ebus_fifo`` is an asynchronous FIFO of four 384-bit entries. The write side runs on ``ebus_clk`` and
the read side on ``clk_core``. Both pointers are 3 bits (2 address bits and a lap bit) and cross in
Gray code through two-flop synchronizers. The Gray write pointer is registered from the binary pointer
one bus cycle after the entry is written, so an entry is settled at least one bus cycle before the
reader can see it. The entries are written through one clock gate each.

A delivered word is written if the FIFO is not full. Otherwise the whole vector is dropped, and a
16-bit drop counter advances. The counter crosses to the core in Gray code and ``drop_count`` is its
binary value there. It holds at 0xFFFF and is cleared by the bus soft reset. The binary count's
enable alone stops it at all ones, while the Gray register still loads every bus cycle, so the code
that crosses changes one bit at a time as before.

The reader takes a vector only when the synchronized write pointer shows one (``read_ready``). An
accepted read loads the entry into ``read_vector`` through a clock gate and frees the entry.
``read_vector`` is on the chip reset, so a vector that is already being broadcast survives a bus
reset. ``fifo_level`` gives the number of vectors waiting, as seen from the core.

The depth follows from the rates. At the bus rate a vector arrives every 80 ns. At L = 4 the reader
takes one every 12 core cycles (77.4 ns), so in steady operation a vector waits at most one grid slot
and the synchronizer delay, and the FIFO holds at most two. Four entries leave room for one skipped
slot. At L = 2 or 3 the reader takes one vector every 155 or 103 ns, so the FIFO drops vectors at the
full bus rate, and the element sample rate falls as planned.

Bus soft reset
~~~~~~~~~~~~~~

``CONTROL.BUS_RESET`` in ``regfile`` drives two reset synchronizers, one on ``ebus_clk`` and one on
``clk_core``, both asserting at once when the bit rises and releasing on their own clock when it
falls.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Units and registers
   * - ``bus_rst_n`` (``ebus_clk``)
     - capture flops, shift registers, fresh count, FIFO write side, drop counter
   * - ``core_bus_rst_n`` (``clk_core``)
     - FIFO read side with its synchronizers, ``drop_count``, ``fifo_level``, ``array_power``
   * - chip reset only (``ebus_clk``)
     - bit counter, slip and its staging, raw capture, both toggle receivers
   * - chip reset only (``clk_core``)
     - ``read_vector``, ``broadcast``

While either side is in reset, both pointers on that side are 0 and the reader sees an empty FIFO, so
nothing is read. The write side cannot take a word because the fresh count is 0. When the bit falls,
the core side is released first, about two core cycles after the write, and still sees the write
pointer at 0. The write side follows after two bus cycles and starts writing at entry 0. No vector
written before the reset can be read after it, and no vector is read twice. A vector that was in
``read_vector`` when the reset began is broadcast to its end.

The toggles of the slip and the raw capture are on the chip reset at both ends, so a soft reset never
creates a toggle event.

Array power and the norm word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``array_power`` watches the broadcast's own ``bc_valid``, ``bc_first`` and ``bc_data`` (before any
per-beam gating) and forms, for each vector, the power::

   v = sum over the 48 elements of (I² + Q²)

with I and Q read as 4-bit two's complement numbers, so 0 ≤ v ≤ 6144. A vector counts from its
``bc_first`` group, and a partial vector at a restart is ignored.

The average A is a 21-bit integer with 8 fraction bits, 0 after a restart. When vector n (n ≥ 1)
starts, after vector n has taken its norm word, the power of vector n-1 enters the average::

   A = 256·v(n-1)                        if A = 0
   A = A + floor((256·v(n-1) - A) / 256)  otherwise

The norm word is derived from A in three pipeline stages. With p the position of A's leading one and
a the 8 bits from the leading one down (A·2^(7-p), so 128 ≤ a ≤ 255)::

   j = 1 if a > 192, else 0
   m = floor(24576·2^j / a)
   s = p - 14 + j
   bc_norm = {s[3:0], m[7:0]}, or 0x0FF if A = 0 or s < 0

The scale m/256·2^-s is then about 48·256/A, the inverse of the mean power of one element P = A/12288
in LSB², and m stays between 128 and 254 in normal use. Below P of about 1 the word is clamped to
0x0FF, a scale just under 1. Full-scale uncorrelated data (P = 43) gives about 0x5BE.

Vector n carries the word computed from A over vectors 0 to n-2, so vectors 0 and 1 after a restart
carry 0x0FF. Because the average moves only when a vector starts, the word sequence depends on the
vector sequence alone and not on empty grid slots. ``norm_words`` in the model gives it. The estimate
restarts with ``core_bus_rst_n``. A few all-zero vectors after a bus reset keep A at 0, so the word
sequence of the data that follows does not depend on which zero vector came first.

Broadcast
~~~~~~~~~

``broadcast`` runs a free-running grid of E = 48/L core cycles from the chip reset. In the last cycle
of a slot it reads a vector if ``read_ready`` is high (``fifo_read``), and sends it in the next slot
as E groups on consecutive cycles. Group g (0 to E-1) carries the sample of element l·E+g in
``bc_data[8l+7:8l]`` for each lane l, with ``bc_valid`` high and ``bc_first`` high on group 0. The
output registers lag the slot by one cycle, so group g is on the pins in slot cycle g+1 (mod E). A
slot with no vector has ``bc_valid`` low for all E cycles.

``bc_norm`` is loaded with the norm word together with group 0 and held until the next vector.
``bc_data`` holds its last value in an empty slot. Every broadcast output comes from a flop.

The norm pipeline needs three cycles after the average moves (leading one, top bits, word), well
within the E ≥ 12 cycles before the next group 0.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 17 17 33 33

   * - From
     - To
     - Signal
     - Scheme
   * - ``ebus_clk``
     - ``clk_core``
     - FIFO write pointer, drop count
     - Gray code, ``dbf_sync`` (2 flops)
   * - ``clk_core``
     - ``ebus_clk``
     - FIFO read pointer
     - Gray code, ``dbf_sync`` (2 flops)
   * - ``ebus_clk``
     - ``clk_core``
     - FIFO entries into ``read_vector``
     - qualified, the clock gate's enable follows from the synchronized write pointer
   * - ``clk_core``
     - ``ebus_clk``
     - ``slip_value``, ``raw_select``
     - held, taken when the ``dbf_sync`` output of ``slip_toggle`` or ``raw_toggle`` changes
   * - ``ebus_clk``
     - ``clk_core``
     - ``raw_word``
     - held, taken by ``regfile`` when its ``dbf_sync`` of ``raw_done_toggle`` changes
   * - chip reset, ``BUS_RESET``
     - both
     - ``bus_rst_n``, ``core_bus_rst_n`` and the chip resets
     - ``dbf_reset_sync``

Every crossing starts at a flop. ``regfile`` must change ``slip_value`` and ``raw_select`` no later
than the toggle that sends them and hold them for at least four bus cycles after it. Software cannot
do otherwise, since one SPI frame takes 3.2 us.

Timing on ebus_clk
~~~~~~~~~~~~~~~~~~

``ebus_clk`` has a 20 ns period. Three kinds of path need care:

- Pad to ``bit_rise`` and ``bit_fall`` has the 10 ns bit less the 4.5 ns input delay, and the hold
  delays on the data inputs match the clock tree's insertion at the strips.
- ``bit_rise`` to the hub register is a full-cycle path (20 ns).
- ``bit_fall`` to the hub register is a half-cycle path (10 ns), from the inverted clock to the next
  rising edge, across up to 2.3 mm from the far end of a strip. You must buffer these wires for 10 ns.

The FIFO entries reach ``read_vector`` at least one bus cycle after they are written, so their path
needs only a maximum delay of one ``clk_core`` period, as a datapath-only constraint.

Ports
~~~~~

.. list-table:: ``ebus_capture``
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``ebus_clk``
     - in
     - bus clock
   * - ``rst_n``
     - in
     - ``bus_rst_n``
   * - ``data``
     - in
     - element pin, from the pad cell
   * - ``bit_rise``, ``bit_fall``
     - out
     - bits taken on the rising and the falling edge

.. list-table:: ``ebus_deser``
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``ebus_clk``
     - in
     - bus clock
   * - ``rst_n``
     - in
     - chip reset on ``ebus_clk``
   * - ``bus_rst_n``
     - in
     - bus soft reset on ``ebus_clk``
   * - ``bit_rise[47:0]``, ``bit_fall[47:0]``
     - in
     - bit pairs, bit e from element e
   * - ``slip_value[2:0]``, ``slip_toggle``
     - in
     - slip from ``regfile``
   * - ``raw_select[5:0]``, ``raw_toggle``
     - in
     - raw-capture element and request from ``regfile``
   * - ``raw_word[15:0]``, ``raw_done_toggle``
     - out
     - raw capture to ``regfile``
   * - ``word_valid``, ``word_vector[383:0]``
     - out
     - delivered vector to ``ebus_fifo``

.. list-table:: ``ebus_fifo``
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``ebus_clk``, ``bus_rst_n``
     - in
     - write side clock and reset
   * - ``write_valid``, ``write_vector[383:0]``
     - in
     - vector from ``ebus_deser``
   * - ``clk_core``
     - in
     - read side clock
   * - ``core_rst_n``
     - in
     - chip reset on ``clk_core``, for ``read_vector``
   * - ``core_bus_rst_n``
     - in
     - bus soft reset on ``clk_core``
   * - ``scan_en``
     - in
     - opens the clock gates in scan shift
   * - ``read_request``
     - in
     - read a vector, taken only with ``read_ready``
   * - ``read_ready``
     - out
     - a vector can be read
   * - ``read_vector[383:0]``
     - out
     - last vector read
   * - ``drop_count[15:0]``
     - out
     - vectors dropped, to ``regfile``
   * - ``fifo_level[2:0]``
     - out
     - vectors waiting, 0 to 4

.. list-table:: ``array_power``
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``clk_core``, ``rst_n``
     - in
     - core clock, ``core_bus_rst_n``
   * - ``bc_valid``, ``bc_first``, ``bc_data[8L-1:0]``
     - in
     - the broadcast's outputs
   * - ``norm_word[11:0]``
     - out
     - norm word to ``broadcast``

.. list-table:: ``broadcast``
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``clk_core``, ``rst_n``
     - in
     - core clock, chip reset on ``clk_core``
   * - ``fifo_ready``, ``fifo_read``
     - in, out
     - ``read_ready`` and ``read_request`` of ``ebus_fifo``
   * - ``read_vector[383:0]``
     - in
     - vector from ``ebus_fifo``
   * - ``norm_word[11:0]``
     - in
     - from ``array_power``
   * - ``bc_valid``, ``bc_first``, ``bc_data[8L-1:0]``, ``bc_norm[11:0]``
     - out
     - to the beams

Unit tests
~~~~~~~~~~

``tests/top_bus/run`` checks the model (``tests/top_bus/model_check.py``), builds the unit testbenches
in Verilator (one thread) and runs them. The cases are written by ``tests/top_bus/make_cases.py`` into
``tests/cases/top_bus/``, and the script fails if they no longer match the model. It also runs each
testbench on a bad input (a spoiled expected file, a repeated vector, one element sending another known
word) and fails unless that run fails.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Testbench
     - Checks
   * - ``deser_tb``
     - capture and deserializer against ``Deserializer`` cycle by cycle, with every slip, slip changes
       and a bus reset in traffic, and raw captures
   * - ``chain_tb``
     - the whole bus side on unrelated clocks at eight pairs of word offset and core phase. Two raw
       captures agree, the slip found equals the one expected, the data then arrives in order, and a bus
       reset in traffic gives no stale or repeated vector and the first vector given in Framing
   * - ``fifo_tb``
     - reader faster and slower than the writer, every vector delivered once and in order or counted
       as dropped, ``read_ready`` low in reset
   * - ``power_tb``
     - group order and ``bc_norm`` against ``broadcast_groups`` and ``norm_words`` with empty slots and
       restarts, at L = 2, 3 and 4
