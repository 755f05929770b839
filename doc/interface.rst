BCW search board interface
==========================

This document describes what the host, the board controller and the board's
own pins see: the link formats in both directions, the job and result records,
the SPI register map and the top-level ports. The behaviour behind them is in
the BCW search board specification. Field layouts are given with bit 0 as the
least significant bit, and every multi-byte field is little-endian.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Standard
     - Clock
     - Function
   * - ``rx_clk``
     - in
     - 1 pair
     - LVDS25
     - own
     - Forwarded 300 MHz clock, centred in the data eye
   * - ``rx_data[11:0]``
     - in
     - 12 pairs
     - LVDS25
     - ``rx_clk``
     - Host-to-board lanes, 600 Mb/s DDR each
   * - ``tx_clk``
     - out
     - 1 pair
     - LVDS25
     - own
     - Forwarded 300 MHz clock, centred in the data eye
   * - ``tx_data[1:0]``
     - out
     - 2 pairs
     - LVDS25
     - ``tx_clk``
     - Board-to-host lanes, 600 Mb/s DDR each
   * - ``osc_25m``
     - in
     - 1
     - LVCMOS25
     - own
     - 25 MHz oscillator, PLL reference
   * - ``spi_sclk``
     - in
     - 1
     - LVCMOS33
     - own
     - SPI clock from the board controller, 10 MHz or less
   * - ``spi_cs_n``
     - in
     - 1
     - LVCMOS33
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - LVCMOS33
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - LVCMOS33
     - ``spi_sclk``
     - SPI data out, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - 1
     - LVCMOS33
     - async
     - Interrupt to the board controller, open drain, active low
   * - ``rst_n``
     - in
     - 1
     - LVCMOS33
     - async
     - Board reset, active low

Each LVDS pair is one port of the top level placed on the pair's true pin.
The complement pin is implied by the 2.5 V LVDS standard, which the LPF
names ``LVDS``. The configuration flash uses the
dedicated configuration pins and is not a port of the design.

Host-to-board link
------------------

Lanes and link words
~~~~~~~~~~~~~~~~~~~~

Each of the 12 lanes carries 600 Mb/s, double data rate on the 300 MHz
forwarded clock, with no line code. The receiver deserializes four bits per
lane per 150 MHz word clock. Lane ``L`` supplies bits ``4L+3..4L`` of a 48-bit
link word, and the bit received first on a lane is the lowest of its four.

Training
~~~~~~~~

During training the host sends the same 16-nibble sequence on every lane,
repeated without a gap::

   0 F 0 F 0 F 0 F 0 F 0 F 1 3 7 E

Each nibble is sent least significant bit first. A lane is bit-aligned when
its received nibbles alternate between 0 and F, and word-aligned when the
nibble ``E`` is found. Lanes are deskewed so that ``E`` arrives on all 12 lanes
in the same link word. The receiver tolerates up to three link words of skew
between lanes. The host trains after power-up and whenever the board asks for
it with a link status record, for at least 2,048 link words. It then sends an
alignment marker, and after it only markers and idle words until the link
up record and a credit record of a new epoch have arrived, at power-up
(epoch 1) as after a loss.

Alignment markers
~~~~~~~~~~~~~~~~~

Framed traffic starts with an alignment marker, and a marker is inserted every
4,096 link words after that, counting the marker. Markers are removed by the
receiver before packets are parsed, so a packet may span a marker.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``0x5A3C96E1``
   * - 47:32
     - The host's last issued job number

The receiver declares the framing lost when a marker is missing at its
position, and regains it after two markers 4,096 words apart. Before the
first of these markers, a word that is neither a marker nor the same nibble
on every lane (as training and idle words are) also loses the framing. The
words between the two markers are ignored.

Packets
~~~~~~~

A packet is a header word, ``LENGTH`` payload words and a CRC word. An all-zero
word outside a packet is idle and is skipped.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - ``TYPE``
   * - 43:32
     - Reserved, zero
   * - 31:16
     - ``SEQ``, packet sequence number, 0 for the first packet after
       training and incremented by one for every packet
   * - 15:0
     - ``LENGTH``, payload words

The CRC word carries in bits 31:0 the CRC-32 of the header and payload words,
and zero in bits 47:32. The CRC uses the polynomial 0x04C11DB7, reflected,
with an initial value of 0xFFFFFFFF and a final inversion, as Ethernet does.
Each 48-bit word is fed as six bytes, least significant byte first.

.. list-table:: Packet types
   :header-rows: 1

   * - ``TYPE``
     - Packet
     - Payload
   * - 0x0
     - Idle
     - None. The whole word is zero and has no CRC word.
   * - 0x1
     - Picture start
     - One word: bits 15:0 picture width, 31:16 picture height, 32 low delay,
       47:40 picture number
   * - 0x2
     - CTU samples
     - Word 0: bits 7:0 CTU column, 15:8 CTU row. Then the 128 by 128
       original samples in raster order, packed.
   * - 0x3
     - Window column group
     - Word 0: bit 0 list, bits 15:8 group number ``G``, 23:16 CTU row. Then
       ``ROWS`` rows of the 24 columns ``24G`` to ``24G+23``, row by row,
       packed.
   * - 0x4
     - Jobs
     - 1 to 64 job records of four words each
   * - 0x5
     - CTU end
     - One word: bits 7:0 CTU column, 15:8 CTU row, 31:16 number of jobs sent
       for the CTU in this epoch, which the board does not check
   * - 0x6
     - Replay request
     - One word: bits 15:0 sequence number of the first result record to
       send again, 47:16 zero

Samples are packed as a bit stream of 10-bit values, the first sample in bits
9:0 of the first word, 24 samples to five words. The last group of a packet is
padded with zero samples to a whole five words, so a CTU payload is 3,415
words after word 0 and a column group payload is ``5 * ROWS`` words after word
0. ``ROWS`` is 208 in the first release and 224 in the second. Row ``i`` of a
column group is picture row ``clamp(128 * CTU row - ROWS / 2 + 64 + i)``,
clamped to the picture, so the host pads the window vertically and the board
pads it horizontally. CTU samples beyond the picture's right or bottom edge
are don't-care.

Job record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - Job number
   * - 0
     - 31:16
     - CU x, in picture samples
   * - 0
     - 47:32
     - CU y, in picture samples
   * - 1
     - 3:0
     - log2 of the CU width, 2 to 7
   * - 1
     - 7:4
     - log2 of the CU height, 2 to 7
   * - 1
     - 9:8
     - Parameter set
   * - 1
     - 15:10
     - Reserved, zero
   * - 1
     - 31:16
     - List 0 vector x
   * - 1
     - 47:32
     - List 0 vector y
   * - 2
     - 15:0
     - List 1 vector x
   * - 2
     - 31:16
     - List 1 vector y
   * - 2
     - 47:32
     - List 0 predictor x
   * - 3
     - 15:0
     - List 0 predictor y
   * - 3
     - 31:16
     - List 1 predictor x
   * - 3
     - 47:32
     - List 1 predictor y

A picture must be at least 128 columns wide. A picture start packet with a
width below 128 is refused as described under `Refused packets`_.

Vectors and predictors are signed, in quarter samples. The CU lies inside the
picture and inside the CTU named by the last CTU samples packet, its position
is a multiple of 4, and its shape is one that VVC can bi-predict (not 4 by 4,
4 by 8 or 8 by 4). Job numbers increase by one from job to job, modulo 65,536.
After the board reset the first job is number 0, and markers before it name
0xFFFF.

The host names each job's index set with the low-delay flag of the current
picture start packet. With the flag set, jobs test indices 0 to 4, and with
it clear, indices 0 to 2. A CU of fewer than 256 samples tests index 0 alone
whatever the flag. You set the flag on low-delay pictures and clear it on
random-access pictures, including those whose references all precede them,
where the standard would also allow indices 3 and 4. A random-access picture
sent with the flag set is searched correctly with five indices, but it needs
more core cycles than a picture of a 1080p60 stream has. The board falls
behind during that picture, and its results can miss the 500 µs limit. The
Throughput section of the BCW search board specification gives the slip.

Sending order and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

For each CTU the host sends, in this order: the column groups of both lists
that the CTU needs and that have not been sent in this CTU row, the CTU
samples, its job packets and a CTU end packet. A CTU at column ``c`` needs the
groups that overlap picture columns ``128c - 72`` to ``128c + 199``. The first
CTU of a row starts a new set of groups.

The board keeps each list's groups in a ring of 18 slots of 24 columns. Group
``G`` of a CTU row goes to slot ``(S + G) mod 18``, where ``S`` is 0 for the
first row of the credit epoch and, for every later row, the slot after the
previous row's last group of that list, so the last groups of one row and the
first groups of the next never share a slot. The host sends a row's groups in increasing order from group 0.
After training, the first group of each list may have any number, because
you resume with the window of a CTU that can lie in mid-row. The board handles
a group out of this order as a CRC error (status cause 3, counted in
``CRC_ERRORS``) and writes none of it.
Columns of a row's last group beyond the picture's right edge are don't-care.

The host may send a column group of a list only while fewer than 18 groups of
that list are held by the board, and a CTU samples packet only while fewer
than two CTUs are held. The board returns running totals of freed groups and
CTUs in credit records, so a lost record is repaired by the next one. CTUs are
freed in arrival order. A CTU is freed when its last result has been queued
for transmission, so its results always precede the credit that frees it. The
groups of a list that no later CTU of the row needs are freed with it, and
every group of the row is freed with the row's last CTU.

Some of these groups can be freed before the CTU's results, so a credit for
groups is no sign that a CTU's results have been sent. Once a CTU's end
packet has arrived and the CTU is the oldest one held, the board may free
groups that no read of the CTU's jobs reaches. Groups are still freed in
the order in which they were sent, and the totals only grow, so you need
not tell an early credit from another, nor predict one.

Loss and relock
~~~~~~~~~~~~~~~

After a lost clock, lost framing or a bad CRC the board sends a link status
record at once and drops every packet until the link has been trained again.
It repeats the record with cause 5 (retrain request) every 8,192 transmit word
clocks until link up, except while your training holds its lanes aligned, so a
lost status record is repaired. The host retrains on any status record other
than causes 4 and 7. A status record that arrives while you train needs no new
training, but when it arrives near the end of the training the lanes can fail
to align before the training ends, and the link then comes up only after you
train again on the repeated record. In the top-level testbench this happened
for receive resets taken in the last 540 link words of a 2,048-word training.
Once the link status record of cause 4 has arrived, you can also
send replay requests while you wait for the new epoch. Resume once you have
both the cause 4 record of your latest training and a credit record of an
epoch other than the one current when that training began, in either order.
A loss while the board drains the old epoch holds the new epoch until the
link up of your next training. A receive reset whose write ends as the
drain ends is the exception, because it reaches core control about 0.14 µs
after the write in the top-level testbench, and the new epoch can start in
that time on the link that the reset takes down. If you resume on that
epoch after your next link up, the same relock starts a second epoch
after your next link up, with no status record in between. Its totals
count everything that you sent since the resume, because the board reads
none of it before the second epoch starts. The new epoch's totals
start at zero, its first row's group ``G`` of each list goes to slot
``G mod 18``, and the host sends the picture start of the
next CTU's picture again, then the groups and the CTU that the next CTU
needs, as at the start of a row. The board keeps no picture start from one
epoch to the next, so the jobs of a CTU sent in an epoch before that
epoch's first picture start come back ``LINK_LOSS``. When such a CTU is
freed, the group totals cover every group that you sent in the epoch before
its CTU samples, and the groups that you sent after the last such CTU and
before the picture start are freed as soon as no such CTU is held. The
picture start then begins a new row with all 18 slots of each list. Jobs
that were lost or whose data was lost come back flagged ``LINK_LOSS``, and a
CTU cut short by the loss is freed only after those results.

A retrain request through ``CONTROL`` also sends the receiver back to
training at once, and so does a packet sent with no credit once core control
reads it (see Refused packets). Neither draws a status record besides its own
(cause 5 or cause 2), so your training is never parsed as packets. The packet
that the receiver is taking then is dropped, and so is every later one until
you have trained. A request that reaches the receiver while it is down and
has not yet seen your first marker changes nothing.

The board notices a stopped forwarded clock when no clock edge has been seen
for 500 control cycles (10 µs). From then on it does not wait for the clock
to return. Core control closes the packet that the loss left open and
returns a ``LINK_LOSS`` result for every job up to the number in the latest
marker that it has not received intact. These results follow within 2 ms of
the loss even if the clock stays away. Jobs that you issued after that
marker are returned after the first marker that follows training, because
their numbers reach the board only then. A board, receive or core reset taken
while the forwarded clock is absent reports no clock loss until the clock has
returned and stopped again.

A packet whose last words still wait in the board's input stages when the
clock stops is lost as well, although it left you whole. The input stages
hold about 12 link words (80 ns), so the jobs of a jobs packet whose CRC
word you sent just before the stop can come back ``LINK_LOSS``. When the
clock returns, the receiver can finish such a packet from the words that
its input stages held and count its jobs as received intact, so bytes 3
and 4 of the later link status records can name jobs that come back
``LINK_LOSS``. The board drops the late packet, and the results decide.

Refused packets
~~~~~~~~~~~~~~~

Two packets are refused as protocol errors. The board drops the packet,
sends a link status record, counts the refusal and asks for a retrain.

.. list-table::
   :header-rows: 1

   * - Packet
     - Status cause
     - Counted in
     - Then
   * - Column group or CTU samples sent with no credit
     - 2
     - ``FRAMING_LOSSES``
     - The receiver goes back to training only when core control reads the
       packet from the receive queue, which holds 1,024 link words. Packets
       that arrived before then are taken, and the rest are dropped until
       training.
   * - Picture start with a width below 128
     - 6
     - ``PICTURES_REFUSED``
     - Every later packet is dropped until training, as after a CRC error.

After a refused picture start the jobs that you sent behind it come back
``LINK_LOSS``. Once you have trained, send a picture start of an allowed
width before the next CTU.

Board-to-host link
------------------

The board sends 600 Mb/s on each of two lanes with a forwarded 300 MHz clock.
Lane 0 carries bits 3:0 and lane 1 bits 7:4 of an 8-bit link byte, one byte
per 150 MHz word clock, first bit lowest. After its reset, and after the
status record that a retrain request through ``CONTROL`` causes, the
transmitter sends the host link's training sequence (Training), the same
nibble on both lanes, for 2,048 bytes. Then it sends records, with zero bytes
between them.

A record is 24 bytes. Byte 0 is 0xA5, byte 1 the record type, bytes 2 to 19
the payload and bytes 20 to 23 the CRC-32 of bytes 1 to 19, computed as on the
host link.

.. list-table:: Result record, type 0x01
   :header-rows: 1

   * - Bytes
     - Field
   * - 2-3
     - Job number
   * - 4
     - Status flags
   * - 5
     - Bits 2:0 best BCW index (0 to 4), bits 5:4 parameter set, bits 7:6
       and 3 zero
   * - 6-7
     - List 0 vector x
   * - 8-9
     - List 0 vector y
   * - 10-11
     - List 1 vector x
   * - 12-13
     - List 1 vector y
   * - 14-17
     - Cost
   * - 18-19
     - Result sequence number

The cost of a searched job is the search cost ``Js`` of the returned index
and vectors, as defined in the Search cost section of the BCW search board
specification. It is
32 times the SAD between the original and the weighted prediction, plus
``2 * LAMBDA * Rb``, where ``Rb`` counts the bits of both vector differences
and of the index. The same scale holds in an 8-bit build, whose SAD is that
of the shortened samples multiplied by 4. The prediction is the search's
two-tap bilinear one, not the standard's eight-tap filter, so the cost is not
the one that the encoder computes on its final prediction. It is at most
837,547,530 and never equals the flagged cost 0xFFFFFFFF.

.. list-table:: Status flags
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``OUT_OF_WINDOW``
     - A start vector puts the CU outside the search window. No search was
       run. The vectors are returned as received, the index is 0 and the
       cost is 0xFFFFFFFF.
   * - 1
     - ``LINK_LOSS``
     - The descriptor, or data that the job needs, was lost on the link.
       Vectors are returned as received where the descriptor arrived and are
       zero otherwise. The index is 0 and the cost 0xFFFFFFFF.
   * - 2
     - ``CORE_RESET``
     - The job was discarded by a core reset. Fields as for ``LINK_LOSS``.

.. list-table:: Link status record, type 0x02
   :header-rows: 1

   * - Bytes
     - Field
   * - 2
     - Cause: 1 forwarded clock lost, 2 framing lost or a packet sent with no
       credit, 3 CRC error, 4 link up, 5 retrain request, 6 picture start
       refused, 7 replay request refused
   * - 3-4
     - Last job number received intact
   * - 5-6
     - Host's last issued job number from the latest marker
   * - 7-8
     - Cause 7: the sequence number that the request named. Otherwise zero.
   * - 9-10
     - Cause 7: the oldest sequence number that the board still holds.
       Otherwise zero.
   * - 11-19
     - Reserved, zero

Bytes 3 to 6 are the receiver's numbers when the cause was found. For
cause 2 after a packet sent with no credit, and for cause 5, they are taken
at most 1 µs before the record is requested. The receiver runs ahead of
core control by up to the receive queue (1,024 link words, 6.8 µs at line
rate), so bytes 3 and 4 can name a job sent after the refused packet, but
never one sent after the record was requested. In the record of cause 5 that
a receive or core reset causes, bytes 3 to 6 are undefined. A repeated record
of cause 5 and a record of cause 7 carry the numbers of the status record
before them, or zeros if none was sent since the last board or transmit
reset.

.. list-table:: Credit record, type 0x03
   :header-rows: 1

   * - Bytes
     - Field
   * - 2-3
     - List 0 column groups freed, running total
   * - 4-5
     - List 1 column groups freed, running total
   * - 6-7
     - CTUs freed, running total
   * - 8-9
     - Jobs received, running total
   * - 10
     - Credit epoch, incremented when the totals restart after a relock or a
       core reset
   * - 11-12
     - Sequence number of the next new result record
   * - 13-19
     - Reserved, zero

A credit record is sent whenever a total changes and at least every 1,024
core clock cycles (8.5 µs), from the first link up after a board reset,
except from a core reset until the first record of the new epoch, and after
a relock from the start of the new epoch until the results of the jobs lost
before its link up have been sent. After power-up, records of epoch 0 with
zero totals may also be sent before it.

Result sequence numbers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter numbers the result records in the order in which it first
sends them, from 0 after the board reset, modulo 65,536. It keeps the 256
most recent results in a replay buffer of two block RAMs. A credit record
carries the number that the next new result will get, and it is sent only
when every result numbered below it has been sent whole. When you receive a
credit record, every result with a lower number that you have not received
was therefore lost on the result link, and so was any number that a later
result skips.

To have lost results sent again, send a replay request packet (type 0x6)
that names the first one. The board answers as follows.

.. list-table::
   :header-rows: 1

   * - Request names
     - Board's answer
   * - One of the 256 most recent results
     - Sends again, in order, every result from the named one to the newest
       already sent, each with its own number. Link status records still go
       first, and the repeated results take turns with new records, so the
       record queue keeps draining.
   * - The next new number
     - Nothing. No result carries that number yet.
   * - Any other number
     - A link status record of cause 7 with the named and the oldest held
       number. ``REPLAYS_REFUSED`` counts it. Nothing is sent again and no
       retrain is needed.

A request is honoured only while the named result is among the 256 most
recent, that is before the board has numbered 256 later results. At the
highest result rate, random access at 1080p60 with 8 by 8 CUs, the board
returns 32,400 results per picture, 1.944 million per second, so 256 results
take 131.7 µs. Your request can wait behind one packet already on the host
link, at most a column group of 1,123 words (224 rows) or 7.5 µs, and it
reaches the transmitter less than 0.5 µs after its CRC word. You must
therefore send it within 123 µs of the first byte of the lost record. A
credit record follows every result within 8.5 µs, so you find a loss in
time even when no later result follows it. The results for which the new
epoch's first credit record waits after a relock are the exception. Each
of them is followed at once by another record, and that credit record
follows the last of them within 8.5 µs. Results that
follow a burst of flagged jobs can be numbered faster than this rate, up to
one record every 24 word clocks (160 ns), so send the request as soon as you
find the loss.

The transmitter judges a request in one word clock cycle, and it numbers a
result in the cycle in which that result leaves the record queue. Once 256
results are held, that result takes the slot of the oldest one. A request
for the oldest held result that is judged in that same cycle is therefore
refused and counted in ``REPLAYS_REFUSED``, and its status record gives the
number after the named one as the oldest held. A
request judged in an earlier cycle is honoured, and a result that would
leave the queue in the cycle of the verdict waits until the replay has sent
the named result again. A refusal judged in any cycle in which a result
leaves the queue gives the oldest number held after that cycle.

A replay of 256 results takes 6,144 word clocks (41 µs) of the result link,
which has about three times the bandwidth that new records need, so new
results and credit records are delayed by at most one record each. A credit
record still waits until every result below its number has been sent once.
A request that arrives while a replay runs replaces it. Requests sent while
the result link trains are kept and answered after training.

The replay can send a result that you already have, because it sends every
result from the named one on. You discard a result whose sequence number you
have already received. This is the only case in which a result arrives
twice. A result record counts as sent once its last byte has left the
framer. A transmit reset that cuts a result record earlier sends that record
again whole after training, with its own number. A record whose last byte
left before the reset is not sent again, and if it was cut on the pins all
the same, a replay request recovers it. A credit record leaves the record
queue only after its last byte, so one cut by a transmit reset is sent again
whole. It can then arrive twice, which its running totals allow.

SPI register bus
----------------

The board controller is the SPI master, in mode 0, most significant bit
first, at 10 MHz or less. A transfer is an 8-bit command, a 16-bit byte
address and 32 bits of data, with ``spi_cs_n`` held low throughout. Command
0x02 writes, command 0x03 reads, and the read data are driven on ``spi_miso``
during the last 32 bits. Registers are 32 bits wide and addresses are
multiples of four. Reads of unused addresses and of bits outside the listed
fields return zero, and writes to them are ignored.

The board takes a read whole only with exactly 56 rising edges of
``spi_sclk`` and a write with 56 or more, with a known command. It needs
each SCLK phase to last at least 40 ns (Timing budgets and sign-off, SPI
register bus), and a shorter phase can hide an edge. ``SPI_ERRORS`` counts
every transfer that ends after 1 to 55 or more than 56 rising edges, or with
a command other than 0x02 and 0x03, so you
can see when a transfer was lost. A select with no clock edge is not counted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42435701
     - Design identifier
   * - 0x004
     - ``IMAGE``
     - RO
     - see fields
     - 0 fallback image running, 15:8 release (1 for 208 window rows, 2 for
       224)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x00000001
     - 0 core enable (while clear, no job starts, and jobs received
       meanwhile wait and are searched once it is set), 1 request retrain
       (reads 1 while a retrain is pending), 2 interrupt on link status
       (either this bit or ``IRQ_ENABLE`` bit 0 enables it)
   * - 0x00C
     - ``DOMAIN_RESET``
     - W1S
     - 0
     - 0 receive, 1 transmit, 2 core. Reads show the resets in progress.
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - 0 PLL locked, 1 forwarded clock active, 2 lanes aligned, 3 framed,
       4 transmitter up
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 link status record of any cause sent, 1 flagged result sent
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - As ``IRQ_STATUS``
   * - 0x020
     - ``JOBS_RECEIVED``
     - RO
     - 0
     - Job descriptors received intact
   * - 0x024
     - ``RESULTS_SENT``
     - RO
     - 0
     - Result records sent whole for the first time, one per sequence number
   * - 0x028
     - ``RESULTS_FLAGGED``
     - RO
     - 0
     - As ``RESULTS_SENT``, for records with any status flag set
   * - 0x02C
     - ``CRC_ERRORS``
     - RO
     - 0
     - Packets that the receiver handled as CRC errors (status cause 3)
   * - 0x030
     - ``FRAMING_LOSSES``
     - RO
     - 0
     - Framing losses and packets sent with no credit, one count each
   * - 0x034
     - ``CLOCK_LOSSES``
     - RO
     - 0
     - Forwarded clock losses
   * - 0x038
     - ``RELOCKS``
     - RO
     - 0
     - Relocks completed after a clock loss, a framing loss, a packet sent
       with no credit, a CRC error or a refused picture start, not after a
       domain reset or a retrain request
   * - 0x03C
     - ``PORT_BUSY``
     - RO
     - 0
     - Core cycles in which a window read port was busy, either list
   * - 0x040
     - ``CORE_CYCLES``
     - RO
     - 0
     - Core cycles counted since the last core reset
   * - 0x044
     - ``PICTURES_REFUSED``
     - RO
     - 0
     - Picture start packets refused for a width below 128
   * - 0x048
     - ``RESULTS_RESENT``
     - RO
     - 0
     - Result records sent again on a replay request
   * - 0x04C
     - ``REPLAYS_REFUSED``
     - RO
     - 0
     - Replay requests refused with a status record of cause 7
   * - 0x050
     - ``LANE_DELAY``
     - RW
     - 0
     - 6:0 delay in DELAYF steps, 11:8 lane, 16 load in progress, 17 load
       not finished within 20 µs. A write moves lane 11:8 to delay 6:0. It
       is ignored while bit 16 reads 1 and for lanes above 11. Reads show
       the lane of the last load and its delay, which takes the new value
       when bit 16 clears. Delays are kept through domain resets and
       return to 0 on the board reset, after which bit 16 reads 1 until the
       forwarded clock has run.
   * - 0x054 + 4r
     - ``LANE_MONITOR``
     - RO
     - 0
     - Lanes 4r to 4r+3 (r is 0 to 2), one byte each from bit 0: 1:0 bit
       offset, 3:2 word delay, as found in training
   * - 0x060
     - ``GROUP_BUSY``
     - RO
     - 0
     - Core cycles in which a tile entered the cost sections of either
       group
   * - 0x064
     - ``SPI_ERRORS``
     - RO
     - 0
     - SPI transfers with a wrong length or command, counted when
       ``spi_cs_n`` rises, in the fallback image too
   * - 0x0F0
     - ``PARAM_COMMIT``
     - W1S
     - 0
     - Bit ``s`` copies parameter set ``s`` to the core. It reads 1 from the
       write, or from a core reset, until the core has received the set.
   * - 0x100 + 0x20s
     - ``LAMBDA``
     - RW
     - 0x00000040
     - 15:0 lambda of set ``s``, four fraction bits
   * - 0x104 + 0x20s
     - ``MVD_BITS0``
     - RW
     - 0x07050301
     - Bits for vector difference classes 0 to 3, one byte each
   * - 0x108 + 0x20s
     - ``MVD_BITS1``
     - RW
     - 0x0F0D0B09
     - Classes 4 to 7
   * - 0x10C + 0x20s
     - ``MVD_BITS2``
     - RW
     - 0x17151311
     - Classes 8 to 11
   * - 0x110 + 0x20s
     - ``MVD_BITS3``
     - RW
     - 0x1F1D1B19
     - Classes 12 to 15
   * - 0x114 + 0x20s
     - ``IDX_BITS0``
     - RW
     - 0x04030201
     - Bits for BCW indices 0 to 3, one byte each
   * - 0x118 + 0x20s
     - ``IDX_BITS1``
     - RW
     - 0x00000004
     - 7:0 bits for BCW index 4

Counters are 32 bits and wrap. Each one is kept in the domain whose events
it counts and is cleared only by the board reset, except ``CORE_CYCLES``.
A count made before a domain reset therefore survives the reset, and the
first sample after the domain's release shows it. A counter read returns a
value sampled less than 2 µs earlier, or, while the counting domain is in
reset or has no clock, the last value sampled before, which that domain
cannot change meanwhile.

.. list-table::
   :header-rows: 1

   * - Counters
     - Counted in
     - Reset of that domain alone
   * - ``JOBS_RECEIVED``, ``PORT_BUSY``
     - Core
     - Kept
   * - ``CORE_CYCLES``
     - Core
     - Restarts from 0
   * - ``RESULTS_SENT``, ``RESULTS_FLAGGED``, ``RESULTS_RESENT``,
       ``REPLAYS_REFUSED``
     - Transmit word
     - Kept
   * - ``CRC_ERRORS``, ``FRAMING_LOSSES``, ``CLOCK_LOSSES``, ``RELOCKS``,
       ``PICTURES_REFUSED``
     - Control, from receiver events, and from core control's credit
       violations for ``FRAMING_LOSSES`` and ``RELOCKS``
     - Kept. An event that the receiver raised before its reset is still
       counted.
   * - ``SPI_ERRORS``
     - Control, from the SPI slave
     - The control domain is reset only with the board.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Parameter register written while jobs use the set
     - The write changes only the control domain's copy. The core's copy
       changes on ``PARAM_COMMIT``, which takes effect before the next job
       that names the set starts and after every job in flight that names it
       has finished, so each job uses one version of the set.
   * - ``PARAM_COMMIT`` written again before the previous commit took effect
     - The later commit carries the latest values. Commits are not queued.
   * - Two jobs with one job number in flight
     - Both are searched and both results carry that number. The order of the
       two results is free.
   * - Results of one CTU
     - Returned in completion order, not in job order.
   * - Column group or CTU sent with no credit
     - The packet is dropped, counted as a framing loss and reported with a
       link status record of cause 2, whose job numbers are at most 1 µs old
       (see the link status record). The receiver goes back to training and
       the host must retrain.
   * - Picture start with a width below 128
     - The packet is dropped, counted in ``PICTURES_REFUSED`` and reported
       with a link status record of cause 6. Every later packet is dropped
       until training. The host must retrain.
   * - Replay request while a replay runs
     - The later request replaces the earlier one. The board goes on from
       the result that the later request names.
   * - Replay request for a result that is no longer held
     - A link status record of cause 7, counted in ``REPLAYS_REFUSED``.
       Nothing is sent again.
   * - Replay request for the oldest held result while a new result takes
       its slot
     - Refused when the verdict falls in the cycle in which the new result
       leaves the record queue, honoured when it falls earlier (see Result
       sequence numbers and replay).
   * - Replay request during a transmit reset
     - Kept in the control domain and answered after the transmitter has
       trained. A later request replaces it.
   * - Transmit reset while a record is sent
     - A result record whose last byte had not left is sent again whole
       after training with its own sequence number, and no result record is
       sent twice otherwise. A cut credit or status record is sent again.
   * - Forwarded clock lost while a packet is open
     - Core control closes the packet 10 µs after the last clock edge and
       flags the jobs up to the latest marker's number at once. The packet's
       end, seen when the clock returns, changes nothing, even when the
       receiver finishes the packet with a good CRC and counts its jobs in
       the status records, and so does any later packet among the words
       that the board's input stages held. Every job that core control did
       not take intact comes back ``LINK_LOSS`` after the first marker that
       follows training.
   * - Reset of a domain during a packet or a transfer
     - See the specification's reset section. No port accepts a transfer
       while the logic behind it is in reset.
   * - SPI transfer cut short by ``spi_cs_n``
     - A write with fewer than 56 bits is ignored, and a read has no other
       side effect. Either one is counted in ``SPI_ERRORS`` when ``spi_cs_n``
       rises.
   * - SPI transfer with more than 56 bits or an unknown command
     - A write takes effect with its first 56 bits and the later bits are
       ignored. A command other than 0x02 and 0x03 changes no register.
       Either one is counted in ``SPI_ERRORS``.
