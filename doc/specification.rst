BCW search board specification
==============================

The board refines the vectors of bi-predicted coding units (CUs) for a VVC
encoder and picks each CU's bi-prediction weight (BCW) index. The host sends
original samples, reference windows and jobs over a 12-lane LVDS link. For
every job the board returns the best index, both refined vectors and the cost
over a 2-lane link. Formats, registers and ports are in the BCW search board
interface document. This document gives the behaviour that the bit-exact model
and the RTL share, then the sizes, clocks, resets and pins that follow from
it.

Search
------

Notation
~~~~~~~~

The host sends 10-bit luma. ``O(x, y)`` is the original picture and
``R_l(x, y)`` the reference picture of list ``l``, both taken at the search
width of `Sample width`_, which at 10 bits is the sample as sent. Reference
coordinates are clamped to the picture before use, so a read beyond an edge
returns the nearest edge sample. Vectors are in quarter samples. For a vector
``v``, the integer part is ``v >> 2`` (rounding towards minus infinity) and
the fraction ``v & 3``. A CU has its top-left sample at ``(x0, y0)``, width
``W`` and height ``H``.

Weight indices
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
   * - List 1 weight ``w``
     - 4
     - 5
     - 3
     - 10
     - -2

The list 0 weight is ``8 - w``. A low-delay picture tests indices 0 to 4 and
any other picture indices 0 to 2. A CU of fewer than 256 samples cannot
signal an index, so its job tests index 0 alone and the index costs no bits.

Search prediction
~~~~~~~~~~~~~~~~~

The search predicts with two bilinear taps and two fraction bits. For CU
sample ``(i, j)`` and vector ``v`` of list ``l``, with ``X = x0 + i + (vx >>
2)``, ``Y = y0 + j + (vy >> 2)``, ``fx = vx & 3`` and ``fy = vy & 3``::

   h(r) = (4 - fx) * R_l(X, r) + fx * R_l(X + 1, r)
   B    = ((4 - fy) * h(Y) + fy * h(Y + 1) + 2) >> 2

``B`` is four times a sample at integer positions, an unsigned 12-bit value
at 10 bits and a 10-bit value at 8 bits. It is the only prediction in the
design. The standard's eight-tap filter is used nowhere in the search, the
decision or the result.

Search cost
~~~~~~~~~~~

With weights ``c0 = 8 - w`` and ``c1 = w``, the distortion of a vector pair is::

   D = sum over the CU of | 32 * O - c0 * B0 - c1 * B1 |

which is 32 times the SAD between the original and the weighted bilinear
prediction. The rate ``Rb`` counts the bits of both vector differences and of
the index::

   class(d) = 0 if d = 0, otherwise the bit length of |d|, at most 15
   bits(mv, mvp) = MVD_BITS[class(mvx - mvpx)] + MVD_BITS[class(mvy - mvpy)]
   Rb = bits(mv0, mvp0) + bits(mv1, mvp1) + IDX_BITS[index]

``IDX_BITS[index]`` is zero for a CU of fewer than 256 samples. ``LAMBDA`` has
four fraction bits, and the search cost is::

   Js = D + 2 * LAMBDA * Rb          10-bit samples
   Js = 4 * D + 2 * LAMBDA * Rb      8-bit samples

``LAMBDA`` is 16 times lambda, so ``Js`` is 32 times the familiar
``SAD + lambda * R`` of the bilinear prediction. At 8 bits the SAD is that
of the shortened samples, and the factor 4 restores the scale that the two
dropped bits took from ``D``.

Fixed-list target
~~~~~~~~~~~~~~~~~

When list ``f`` is held and list ``m`` moves, the hardware stores for every
CU sample the target::

   T = 32 * O - cf * Bf

A candidate's distortion is then the sum of ``|T - cm * Bm|``, which is
exactly ``D``. No division or rounding is involved, so a cost computed
against the target equals the cost computed from both predictions. ``T``
lies between -40,920 and 40,920 at 10 bits and between -10,200 and 10,200 at
8 bits, and the target buffers keep it in 18 bits at both widths.

Contexts, passes and steps
~~~~~~~~~~~~~~~~~~~~~~~~~~

A job runs one search context for each index that it tests. A context starts
from the job's two vectors and runs passes. Odd passes move list 1 and hold
list 0. Even passes move list 0 and hold list 1. A pass moves its vector in
three steps of 4, 2 and 1 quarter samples. In a step, the four candidates

   ``c - (s, 0)``, ``c + (s, 0)``, ``c - (0, s)``, ``c + (0, s)``

around the step's centre ``c`` are evaluated in that order (left, right, up,
down), with the held vector unchanged. A candidate replaces the best so far
only if its ``Js`` is strictly lower, so the centre is kept on a tie and the
earlier candidate wins a tie between candidates. The best candidate becomes
the centre of the next step.

Each pass carries its best ``Js`` into the next pass as the cost of the
centre, without evaluating the centre again. The carried value is exact. At
the start of pass ``p + 1`` the centre is the pair that pass ``p`` ended on,
and its cost against the new target, ``sum |T - cm * Bm|`` plus the rate
term, equals the best ``Js`` of pass ``p`` for every weight, including -2
and 10. Pass 1 has no previous pass, so the cost of the job's own vectors is
evaluated together with the first step's candidates.

A pass has moved when its final vector differs from its starting vector. The
context ends after a pass that has not moved when the pass before it has not
moved either, and in any case after pass 4. The context's outcome is its
final vector pair and its best ``Js``, which is the ``Js`` of that pair.

Decision
~~~~~~~~

The job's result is the context with the lowest best ``Js``, the lowest index
on a tie. The result carries that index, the context's two final vectors and
its ``Js`` as the cost. No second evaluation takes place.

A searched job's ``Js`` fits in 32 bits. The distortion of a 128 by 128 CU
is at most 16,384 times 40,920 (670,433,280) at 10 bits and 4 times 16,384
times 10,200 (668,467,200) at 8 bits, and the rate term is at most
2 * 65,535 * 1,275 (167,114,250). The returned cost of a searched job
therefore never equals the flagged cost 0xFFFFFFFF.

Sample width
~~~~~~~~~~~~

The sample width of the search is a build parameter, ``SAMPLE_BITS``, of 10
or 8 bits. The host always sends 10-bit samples. An 8-bit build takes every
original and reference sample as ``sample >> 2`` before any search
arithmetic, so the window store and the CTU buffer keep bits 9:2 of each
sample. ``B`` is then
10 bits wide, ``T`` fits 16 bits signed, and ``Js`` scales ``D`` by 4 as
given under `Search cost`_. The steps, the carried centre cost, the tie rules
and the decision are the same at both widths.

The image is built at 8 bits. A 10-bit build packs to more logic cells than
the device has (87,696 of 83,640 with the carry chain ends freed,
``runs/carry-trim.md``), so it cannot be placed, and the 10-bit width is
kept for simulation only.

An 8-bit build returns the index, vectors and cost that the model computes
at 8 bits, which are not always those of a 10-bit build. You select the
model's width with ``bcw_model --sample-bits 8``, and the benches take the
same option. The width study in ``runs/width-study.md`` compares the two
widths on the generated cases.

Window check
~~~~~~~~~~~~

A job is flagged ``OUT_OF_WINDOW`` and not searched when, for either list, the
block at the integer part of its start vector leaves the search range of its
CTU. With ``(cx, cy)`` the CTU's top-left sample and ``V`` equal to 32 rows in
the first release and 40 in the second, the block must satisfy::

   x0 + (vx >> 2)     >= cx - 64        x0 + (vx >> 2) + W <= cx + 192
   y0 + (vy >> 2)     >= cy - V         y0 + (vy >> 2) + H <= cy + 128 + V

The range is checked before clamping to the picture. A list moves in at most
two passes, and a pass moves it by at most 7 quarter samples along an axis,
so every candidate lies within 14 quarter samples of the start vector. Its
integer part is then at most 4 samples from the start's integer part, and
the bilinear prediction reads one sample beyond it to the right and below.
Every sample that an accepted job's search uses therefore lies within 4
samples of the range on the left and at the top, and within 5 on the right
and at the bottom. The stored window adds 8 samples on every side.

Targets
-------

The figures below are the requirements' own and are never eased. Every
later section is sized against them.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - Random-access rate
     - 1080p60, bi-predicted CUs covering each picture once, three indices
       (one below 256 samples), any CU shape down to 8 by 8
   * - Low-delay rate
     - 1080p30, five indices
   * - Search range
     - Plus or minus 64 samples across, plus or minus 32 rows (40 rows in
       the second release), with refinement and filter margin
   * - Host-to-board link
     - 12 LVDS pairs at 600 Mb/s (7.2 Gb/s raw) and a forwarded clock, left
       side, 2.5 V
   * - Board-to-host link
     - 2 LVDS pairs and a forwarded clock, right side, 2.5 V
   * - Clocks
     - 300 MHz and 150 MHz for receive from the forwarded clock, 300 MHz and
       150 MHz for transmit, 120 MHz core, 50 MHz control, all but the
       receive pair from a 25 MHz oscillator
   * - Result latency
     - A CTU's last result at most 500 µs after that CTU's last job
   * - Link loss
     - Affected jobs flagged, relock and resume within 2 ms, no
       reconfiguration
   * - Configuration
     - A fallback image in the flash boots when the production image fails
   * - Logic
     - 50,700 LUTs (61% of the 83,640 of the LFE5U-85F), 144 block RAMs and
       96 multipliers in the requirements' unit table
   * - Second release
     - Same rates with the vertical range widened to plus or minus 40 rows

The requirements also quote a link load of about 5.8 Gb/s. That figure does
not agree with their own rates, so the rates are kept and the load is
recomputed under `Link bandwidth`_: a random-access 1080p60 stream of 8 by 8
CUs needs 6.03 Gb/s in the first release and 6.37 Gb/s in the second.

Window
------

The board holds one reference window per list. A window is a ring of 18
slots of 24 columns (432 columns) by ``WINDOW_ROWS`` rows, which is 208 rows
for plus or minus 32 and 224 rows for plus or minus 40. The release is a
build parameter (``BCW_WINDOW_ROWS``). A CTU at column ``c`` reads picture
columns ``128c - 72`` to ``128c + 199``, which is the search range of the
Window check with 8 samples of margin on each side. While the core searches
one CTU the link loads the next, so the ring holds two CTUs' columns, 400 in
all. Such a span touches at most 18 groups (when ``128c - 72`` lies 16
columns into a group), so 18 slots are exactly enough.

Window row ``i`` holds picture row ``clamp(window_top + i)`` with
``window_top = 128 * ctu_row - WINDOW_ROWS / 2 + 64``. The host clamps rows
before it sends them, so the board never clamps a row. The board pads
columns by clamping every column address to ``[0, pic_width - 1]`` before
the ring mapping, so the host sends every picture column once per CTU row
and a new row needs no preload. At a row change the last CTU of a row and
the first CTU of the next each need at most 9 groups of a 1920-column
picture, which again fills the ring exactly.

Two passes move a list by at most 14 quarter samples per axis, and the
bilinear prediction reads the integer position and the sample after it, so
every read of an accepted job lies within 5 samples of the search range,
and the 8-sample margin leaves 3 spare. The margin was sized for the
eight-tap filter of the exact evaluation, which has been removed.

A job whose start vectors fail the Window check is not searched and comes
back flagged ``OUT_OF_WINDOW``, with the vectors as received. Every job
that passes the check is searched without any further range test, because
no read of an accepted job can leave the stored window.

Core structure
--------------

The core runs in the 120 MHz core clock domain. It contains the units below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Function
     - Memory
   * - Core control
     - 1
     - Packet parsing, sample unpacking, window and CTU writes, job intake
       and window check, context table, scheduling, decisions, results,
       credits
     - CTU buffers, context and page tables
   * - Window store
     - 2, one per list
     - Ring of column groups of one list, one 8-row by 11-column read per
       cycle
     - 64 banks of 512 by 36 bits, 56 at 8-bit samples
   * - Refinement group
     - 2, one per list
     - Moves its list: window store, bilinear stage with output weighting,
       cost sections, target builder with its own bilinear stage
     - One target buffer of 16 pages
   * - Cost section
     - 4 in group 0, 5 in group 1
     - 32 lanes of ``|T - c * B|`` summed per tile and over the CU
     - None

Window store
~~~~~~~~~~~~

Each refinement group has its own window store, which holds the ring of the
list that the group moves. Picture column ``x`` lives at ring column
``rc = (x + ring_offset) mod 432``, in slot ``s = rc / 24``. Window row ``i``
sits in row bank ``i mod 8`` and bank row ``r = i / 8``, and every bank
holds slot ``s`` of bank row ``r`` at one 36-bit word. Slots 0 to 15 are at
address ``16r + s`` and slots 16 and 17 at ``448 + 2r + s - 16``, so 224
rows (28 bank rows) use 504 of the 512 words and no address needs an adder.
A slot of one row is written to every bank of its row bank in one cycle.
With ``SAMPLE_BITS = 8`` each stored sample keeps bits 9:2 of the received
one, and the store uses a narrower layout of its own:

.. list-table:: Window store layouts
   :header-rows: 1

   * - Property
     - 10-bit samples
     - 8-bit samples
   * - Block RAMs
     - 64, 8 row banks by 8 word banks
     - 56, 8 row banks by 6 word banks and an edge bank
   * - Block RAM ports
     - 36-bit write, 36-bit read
     - 36-bit write, 18-bit read
   * - Samples per read word
     - 3, ring column ``3k`` in the low bits
     - 2, ring column ``2k`` in bits 7:0
   * - Word bank of ring column ``rc``
     - ``(rc / 3) mod 8``
     - ``(rc mod 12) / 2``
   * - Read address
     - Slot address, 9 bits
     - Slot address and half, 10 bits
   * - Column rotation steps
     - By 0, 6, 12 or 18 samples, by 0, 2 or 4, by 0 or 1
     - By 0, 4 or 8 samples, by 0 to 3
   * - Block RAM read bits
     - 2,304
     - 1,008
   * - Address and data pipeline stages
     - 9 and 7
     - 10 and 6

At 8 bits a slot is read in two halves of 12 samples, the lower half
(columns 0 to 11 of the group) and the upper half. Word bank ``j`` holds
positions ``2j`` and ``2j + 1`` of each half in one 18-bit word. A slot is
written as the 36-bit word {upper half word, lower half word} at the slot
address, and the 18-bit read of word {slot address, ``h``} returns half
``h``. This is the mixed-width pseudo dual port of the ECP5 block RAM, with
the write on port A and the read on port B. A block that starts at offset
``o`` of its half reads the next half in word banks ``j < o / 2``, which is
the upper half of the same slot or the lower half of the next one, and its
own half in the others. The 12 samples of a row bank form a ring that is
rotated by ``o``.

.. list-table:: Window store ports
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``wr_valid``, ``wr_row``, ``wr_slot``, ``wr_data``
     - 1, 8, 5, 8 by 30
     - Write of the 24 samples of one slot and window row
   * - ``rd_valid``, ``rd_x``, ``rd_row``, ``rd_ring_offset``
     - 1, 13 signed, 8, 9
     - Read of rows ``rd_row`` to ``rd_row + 7`` and picture columns
       ``rd_x`` to ``rd_x + 10``
   * - ``rd_resp_valid``, ``rd_block``
     - 1, 8 by 11 by ``SAMPLE_BITS``
     - The block, ``WINDOW_LATENCY`` cycles after its request
   * - ``pic_width``
     - 16
     - Picture width of the jobs being searched, for the column clamp
   * - ``wr_width``
     - 16
     - Picture width of the window being received, for the edge sample of
       each written group

A read may be requested in every cycle. Each column is clamped to
``[0, pic_width - 1]`` before the ring mapping. A read touches every row bank
once and no bank twice, because its 11 columns span at most 5 consecutive
ring words of the 8 word banks at 10 bits, and at most 6 of the 6 word banks
at 8 bits. The block arrives 16 cycles after the request
(``WINDOW_LATENCY``). A read requested in the cycle of a write, or later,
returns the written words.

The samples of each row bank are rotated into the block's 11 columns in the
registered steps of the table, and the rows are then rotated into block
order in two more (by 0, 2, 4 or 6 banks, by 0 or 1). A column outside the
picture takes the edge sample in the second step at 10 bits and in the
first at 8 bits. Pictures are at least 128 columns wide, so a block touches
at most one edge. Two rules make the edge sample available without a select,
and the store depends on both:

* The ring offset is a multiple of 24, so picture column 0 is the first
  sample of word bank 0 in its slot. The store asserts this in simulation.
* When a row of a group is written, its sample at column
  ``(wr_width - 1) mod 24`` is also written into the spare bits of word
  banks 0 and 1, and a read at the right edge takes the edge sample from
  there. At 8 bits it is written into the upper half of the edge bank's
  word, with the group's sample at column 0 in the lower half. A read at
  the right edge reads the edge bank in the slot of the picture's last
  column, upper half, and a read at the left edge in the slot of column 0,
  lower half. The spare bits cannot serve at 8 bits, because a block whose
  last column lies in the next half may read that half in fewer than four
  word banks.

``wr_width`` is core_rx's width of the picture being received, so the window
of a new picture takes its own edge while the jobs of the old one are still
searched with ``pic_width``. The store works out the edge column from
``wr_width`` in three registered steps (the last column, the sum of its
base-4 digits, the position in the group) and picks the edge sample in the
cycle after ``wr_valid``. A write must therefore come at least 2 cycles
after the first cycle of a new ``wr_width`` (``WIDTH_SETTLE``). A write in
the cycle of the change or in the next one would keep the previous width's
edge column, and the store reports it in simulation.

core_rx leaves 6 cycles. It takes the new width in the cycle after it takes
the end of the picture start packet (cycle ``c``). The earliest group
header is taken in cycle ``c``, and the group's first word, paired with the
first sample word, in ``c + 1``. The parser takes nothing in ``c + 2``,
while the group's slot is placed, and the other four sample words of the
row pair up in ``c + 3`` and ``c + 4``. The row is staged for two cycles, so
its write comes in ``c + 6``. List 1's write and width pass one more
register together, which keeps the same distance.

A read and a write of the same bank address in one cycle return an undefined
word. They meet only on columns outside the picture, whose words the edge
sample replaces. A group is written only into a free ring slot, so a column
of the picture is never in a slot being written. A block near the right
edge, however, reads ring columns past the last one, and these can lie in the
slot that takes the next CTU row's first group (for example a 1920-column
picture at ring offset 0, whose column 1919 is ring column 191, while slot 8
is written with the next row's columns 0 to 23). At 10 bits the right edge
sample comes from the slot of the last column, and at 8 bits from the edge
bank, which is read only in the slots of column 0 and of the last column, so
the edge sample never meets a write. In simulation the store reports a read
that takes a sample from a word written at the clock edge at which the block
RAM reads it, and counts the reads that meet a write at each picture edge.

The store that preceded it held both lists in 32 banks of 4 row banks by 8
word banks and read 4 rows of either list per cycle, and the first
full-rate store, which read 8 rows per list, spent about 12,900 LUTs per list
on rotating three-sample words. The figures of the current store are in
``runs/ooc-window-store.md``.

Tiles, target buffers and pages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CU with ``W >= 8`` is processed in 8-wide by 4-high tiles and a CU with
``W = 4`` in 4-wide by 8-high tiles, numbered in raster order. The four
candidates of a step on one 8 by 4 tile need an 11 by 7 raw block, which two
window reads cover (rows 0 to 3 and 4 to 7). A 4 by 8 tile needs 7 by 11.
The group keeps its last two reads, so tile ``t`` of a 4-wide CU is formed
from the reads of rows ``8t``, ``8t + 4`` and ``8t + 8``, and a CU of ``N``
such tiles takes ``2N + 1`` reads. Because the bilinear weights are
separable and only the last stage rounds, a 4 by 8 tile is handled as the
transpose of an 8 by 4 tile, and its candidates are mapped back to picture
directions.

The group filters and costs a tile in two halves of two tile rows each, one
half per cycle, so a step takes two cycles per tile and a quarter step four
(left and up in the first pass, right and down in the second). The second
read of a tile completes its frame. Its first half leaves the frame in the
next cycle, the second half in the cycle after, and the two halves of a
quarter step's second pass follow at once.

Each list has 512 tiles by 32 entries by 18 bits of target buffer, split
into 16 pages of 32 tiles. Both lists share one buffer of 16 memories of
1,024 by 36 bits (32 block RAMs), with the list in the top address bit, so
that one write path and one read path serve both. A CU of ``N`` tiles uses
``ceil(N / 32)`` consecutive pages, which is always a power of two, starting
at a multiple of that count. A 128 by 128 CU uses all 16.

A target that fills the whole buffer is handed over tile by tile. Core
control marks the quarter step of its pass as the last read of the buffer,
and once that step is issued, the page allocator may grant the whole buffer
to the next request for a whole buffer. The build of that next target
trails the marked step: tile ``i`` is built only after the marked step has
read tile ``i``. The build that trails is always of another context,
because a context's next target goes to the other group's buffer. Smaller
targets are granted only on free pages.

Groups, sections and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core has two refinement groups. Group ``l`` moves list ``l``: it reads
only the window of list ``l`` through its own read port, keeps its own
target buffer and page pool, and has its own command and result streams
from core control. A context therefore changes group at every pass. Group 1
has five cost sections and group 0 four, because the fifth section
evaluates the pass-1 centre from the integer step's reads and pass 1 always
moves list 1. A build command given to group ``l`` reads list ``l``'s new
prediction from its own window and writes ``T`` into the target buffer of
group ``1 - l``. A job runs one context per tested index, and a context
runs in this order:

#. Pages for its pass-1 target are taken in group 1.
#. Group 0 builds the target ``T = 32 * O - c0 * B0`` (list 0 held) into
   group 1's pages.
#. Group 1 runs the three steps of pass 1 and returns the candidates'
   distortions, and its fifth section returns the centre's.
#. Core control applies the rate term, picks the best candidate and applies
   the stop rule. If the context goes on, it releases the pass's pages at
   once, takes pages in the other group, and the group that just moved
   builds the next target there. The next pass runs on the other group.
#. When the context stops, its final vectors and its best search cost
   ``Js`` go to the index decision in the same cycle as its last decision.

A job is checked before any context starts. A start vector outside the
window, or a CU shape that VVC cannot bi-predict, returns the job at once
with ``OUT_OF_WINDOW``; this check comes before the check for lost data. A
parameter commit waits until no job that uses the set is in flight, and new
jobs that name the set wait for the commit. A change of picture width waits
until no job is in flight, because the groups take one width. In simulation
the core reports a change of ``pic_width`` while a started job of another
width waits for its index decision or while a group owes a result.

When every context of a job has ended, the index decision keeps the lowest
``Js``, the lowest index on a tie, and queues the job's result record. Each
group takes up to 16 contexts' targets at a time, and core control keeps 32
contexts and 32 jobs in flight.

The record unit keeps searched results in a result queue of 32 entries
until the record queue takes them, and the index decision cannot be held
back. The launcher therefore counts the results owed, which are the jobs
started whose searched result has not yet left the result queue, and
starts a job only while fewer than 32 are owed. A job counts from its start
decision, and a result that leaves the queue makes room for a start three
cycles later.
While the record queue is held, for example during a transmit reset and
training, the queue fills, the next job waits in the job store and no
result is lost or reordered.

Each group returns one result per command and takes builds in the window
port's free cycles, so a build of a smaller target never delays its own
group's steps. In group 0 a build for a whole buffer takes every cycle in
which it can read, and the group pauses an integer or half step meanwhile.
Group 0 would otherwise start the next context's pass at once after a pass
of a 128 by 128 CU, and group 1 would idle until a quarter step of group 0
left slots for its next target. The pause costs group 0 up to 512 cycles
and saves group 1 about a thousand. Group 1 does not pause, because it runs
pass 1 of every context and is the busier group, so its whole-buffer builds
take the free slots of its quarter steps.

Step results leave in command order and so do build results, but a step's
result may leave before that of an earlier build. A build that trails a
last read can take over a thousand cycles, and the steps behind it would
otherwise wait as long. Core control needs no other order, because a
context has one command in flight. A built tile crosses to the other group
through one register at each end (the groups sit in opposite halves of the
die) and lands two cycles after the group presents it. Core control issues
the first step on that target only after the group reports the build done,
and about 18 cycles of its own pipeline lie between the report and the
step, so no step reads a tile that has not landed.

The decision loop runs from a step's last window read to the first read of
the context's next step. The group takes about 35 cycles of it to its
result and core control about 18: a register on the result, the result
queue's head register, the event arbiter, the engine's 12 stages and the
command queue. A step of a 16 by 16 CU lasts 8 or 16 cycles in a group, so
about seven contexts with a step ready keep a group busy, and the 16 that
a group can hold cover the loop. A 128 by 128 CU fills a whole target
buffer, so each group then holds one target and shows the loop at every
step, and the next target's build trails the pass's last read (see
`Tiles, target buffers and pages`_ and `Throughput`_).

Core control hands work between its units only through registers, so that
no handshake crosses two units in one cycle. The table lists the
handshakes and the register on each.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Register
   * - Launcher
     - Context engine
     - New context, valid and ready
     - One-entry buffer in the engine, whose ready depends only on its
       own state and the valid
   * - Context engine
     - Group ``l``
     - Step or build command, valid and ready
     - Valid and read pointer of the engine's command queue
   * - Group ``l``
     - Context engine
     - Result, valid only
     - Result register at the engine's input
   * - Context engine
     - Page allocator
     - Page request and release, valid only
     - Engine output registers
   * - Page allocator
     - Context engine
     - Grant, valid and ready
     - Grant register in the allocator, one-entry buffer in the engine
   * - Context engine
     - Index decision
     - Context outcome, valid only
     - Engine output register
   * - Index decision
     - Record unit and launcher
     - Result and job release, valid only
     - Index decision output registers
   * - Record unit
     - Launcher
     - Result head full, whose rise marks a result taken from the result
       queue
     - Head register flag of the record unit

The engine admits an event only while the command queue that the event can
feed has room for the engine's whole pipeline, so the queues never refuse a
command. A step result feeds its own group's queue and a build result or a
grant the other group's, so a busy group holds back only its own work.

A context releases its pass target at the decision, before it asks for
pages in the other group. It therefore never holds pages in one group while
it waits for pages in the other, which is what prevents the deadlock of two
large CUs that each hold all pages of one group (see
`Buffer ownership model`_). Pages are granted in job order in each group:
the engine hands the allocator the oldest waiting context of the group, so
a 128 by 128 CU is not starved by a stream of small ones. The oldest
waiting context is found two cycles after it starts to wait.

The page allocator registers the free blocks of its oldest request's size
and its answer, so pages that a decision releases can be granted three
cycles after the release reaches the allocator, and grants of one group
are at least three cycles apart.

A whole buffer is handed over with the signals below. The engine marks the
step and tells the allocator when it issues the step. While that mark
stands and the oldest request of the group is for a whole buffer, the
allocator grants the whole buffer at page 0 without waiting for a release,
and it drops the release that the marked pass sends at its decision. Each
group counts the tiles that its marked steps have read, and the engine
keeps, for each group, the count at which the group's latest marked step
starts (a multiple of 512). A build for a whole buffer carries that count
of the receiving group, and the building group reads tile ``i`` of it from
the window only while the receiving group's count, less the carried count,
exceeds ``i`` as a 12-bit signed difference.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction at the group
     - Width
     - Meaning
   * - ``cmd.last_read``
     - in
     - 1
     - The step is the last read of a whole-buffer target (its pass's
       quarter step)
   * - ``cmd.trail``
     - in
     - 1
     - The build fills the other group's whole buffer and trails its
       latest marked step
   * - ``cmd.trail_start``
     - in
     - 12
     - The other group's count at the start of that step
   * - ``passed_count``
     - out
     - 12
     - Tiles read by the group's marked steps since reset, modulo 4,096,
       counted at a tile's last target read
   * - ``passed_limit``
     - in
     - 12
     - The other group's ``passed_count``

The count crosses between the groups through one register at each end,
like the builds, and the building group registers the difference, so a
trailing build sees a tile passed four cycles after its last target read.
The built tile then lands more than 20 cycles after the build's window
read, so a build never meets the read that it trails. In
simulation, each group checks that a tile is built only after the quarter
step of the pass that last used it has read it, and that every step reads
built tiles only. The core bench runs these checks on every case.

Link
----

Receive
~~~~~~~

The receiver brings up the host link in three stages. It first aligns each
lane to the bit (the nibbles alternate between 0 and F) and to the nibble
(``E`` found), then deskews the 12 lanes by up to three link words so that
``E`` arrives on all lanes in one word. Every lane searches its bit offset
again each time the first stage starts, and the stage ends only when all 12
lanes have locked anew. The receiver then waits for an alignment marker. It
is framed after two markers 4,096 words apart. Before the first marker a
word that is neither a marker nor the same nibble on every lane (as training
and idle words are) is a framing loss. The words between the two markers are
ignored, and a second marker missing at its position is a framing loss. Once
framed, a missing marker at its position is a framing loss.
A loss of the forwarded clock, a framing loss, a CRC error, a refused
picture start, a retrain request through ``CONTROL`` or a packet sent with no
credit returns the receiver to the first stage. The last four do so at
once, without waiting for a marker, so your training is never parsed as
packets.

The control domain restarts the receive gearing whenever it sees the
forwarded clock appear, after its own reset or after a loss of the clock.
It stops the edge clock for 31 control cycles and keeps the ``CLKDIVF``
divider in reset for 8 of them. The restart moves every lane's word
boundary, so a gearing wait keeps the lanes in the first stage from that
reset or loss until 32 control cycles after the edge clock runs again. The
wait is a level, because the word clock is stopped during the restart and
would miss a pulse, and it crosses into the word domain through a two-flop
synchronizer. The synchronizer's reset value keeps the lanes waiting as
well, since the word side leaves a reset before the control side does. No
alignment taken on the old gearing is therefore used, and your training is
ignored until the wait ends, with no framing loss reported for it. The
receiver checks in simulation that no lanes aligned before a restart are
still aligned after it.

The retrain request and the packet sent with no credit are found outside the
receive word domain, and the control domain sends their status record. It
hands each to the framer through a request and acknowledge toggle
(`Clock crossings`_), and the framer closes the packet in progress as bad
and raises no event. A request that reaches the framer while it hunts for your first
marker changes nothing. The toggle's control side is one of the far sides of
the word domain (`Resets`_), so no request outlives a receive reset, and the
framer ignores the halt while the domain is held, because the hold returns
that side's toggle to 0 and the word side can take the change for a request.
A request made while the forwarded clock is absent waits in the toggle and
reaches the framer within five word clocks of the clock's return, long
before the lanes can align on new training, so it cannot end a framing that
began after it. The testbenches check this at every request.

Packets are parsed by ``LENGTH`` and checked by their CRC word. A header
whose ``TYPE`` is unknown, whose ``LENGTH`` does not fit its ``TYPE`` or whose
reserved bits are not zero is a framing loss (cause 2), because the packet
boundaries are lost. Data are
written into the window and CTU buffers as they arrive, before the CRC is
known, so a packet whose CRC fails leaves invalid data behind. The packet
sequence number restarts at 0 with the first packet after each training,
and a packet with an unexpected sequence number is handled as a CRC error.
After a CRC error the board drops every packet until the next training,
and its status record asks you to retrain. The bad packet's header may be
the part that was hit, so neither the next packet boundary nor the slot or
CTU buffer that the header named can be trusted. For the same reason a
group whose number is not the next one expected for its list is not written
and is handled as a CRC error. A group whose slot is still held is not
written either, and is refused as a packet sent with no credit (BCW search
board interface, Refused packets).

The next group expected for a list is the one after the list's last group
when the CTU row is the same, and group 0 when the row changes or a picture
start has arrived since the list's last group. The first group of each list
after training may have any number, because you resume with the window of a
CTU that can lie in mid-row (see `Relock and resume`_). The parser judges
the order at the group's first payload word. It writes none of the payload
into the receive queue and ends the packet as bad, as it does for a packet
that found the queue full, so core control never places the group.

The receive queue hands headers, payload words, packet ends (good or bad)
and link events to core control. The queue must deliver at least 1.25 link
words per core cycle, which is the line rate of 150 M words per second at
the 120 MHz core clock (see `Link bandwidth`_). After a reset of either side
of the queue, the first entry that core control reads is a link event.
Core control closes a packet still open at any link event as it closes one
with a bad end, so the jobs that it had taken from it are discarded. The queue's block RAM output is
registered once more in the fabric on the core clock before the clock-loss
logic reads it. This register refills in the cycle it is taken, so the queue
still delivers an entry every cycle, and it adds one core cycle of receive
latency.

Credits and sending order
~~~~~~~~~~~~~~~~~~~~~~~~~

You send column groups, CTU samples, job packets and CTU ends in the order
given in the BCW search board interface document (Sending order and
credits). The board counts the groups of each list and
the CTUs that it has freed, and the jobs that it has received, as running
totals since the start of the current credit epoch. It returns the totals
in a credit record whenever one changes and at least every 1,024 core
cycles, so a lost credit record is repaired by the next one. The pauses
after a core reset and after a relock are given in the BCW search board
interface document (Board-to-host link). You hold a
group from the time you send it until a total covers it. You may send a
column group of a list while you hold fewer than 18 groups of that list,
and CTU samples while you hold fewer than 2 CTUs.

The board frees CTUs in the order in which they arrived, even when a later
CTU finishes first. With a CTU it frees the groups of each list that no
later CTU of the row needs, and with the row's last CTU it frees every group
of the row. Because slots are reused in ring order, freeing out of order
would hand the host a credit for a slot that is still in use.

Some of those groups are freed before the CTU's results. A list moves by at
most 14 quarter samples from its start vector, and every window read of a
step or build starts one column left of the whole-sample part of its
centre, so no read of a job lies more than 5 columns left of
``x + (vx >> 2)`` for either start vector ``vx``, with ``x`` the CU's picture
column. Core control takes the lowest ``x + (vx >> 2) - 8`` over both lists
and every job received since the previous CTU end, flagged jobs included,
and divides it by 24 once the CTU end has arrived and the CTU has been
checked. It holds each ``vx >> 2`` to the range -256 to 255 first, which
changes only jobs outside the window, since those are never searched.
When that CTU is the oldest one held, the groups of the row below that
group number, and below the first group of the next CTU, are freed at
once, and the rest with the CTU. A read right of the picture takes its last
column, so the last CTU of a row keeps the row's last group until its
results, wherever its bound lies. A stream of 128 by 128 CUs whose vectors
stay within a few samples frees two or three groups of each list this way
before its results, which lets the next CTU's window follow while the
oldest CTU is still searched. A CTU whose end was lost, or whose buffer is
opened again before its bound is taken, frees all its groups with the CTU.
At every credit record the core bench checks that no freed group reaches
column ``x + (vx >> 2) - 5``, held to the picture's last column, of a job
still owed in its CTU row. The case ``edge_clamp_release`` has a job whose
every read clamps to column 1919 of a 1920-column picture.

A later CTU can finish first. Jobs start in arrival order, but a context
waits for target pages at every pass, each group grants its pages to the
oldest waiting context, and results are queued in the order in which jobs
finish. A small job's context needs one page, which it gets whenever no
older context waits in that group, and it stops after pass 2 when its
vectors stay in place. An 8 by 8 job can therefore return its result while
a four-pass 128 by 128 job of the CTU before is still running.

Each list's groups take ring slots in sending order from the start of the
epoch. The board computes a group's slot from the group number and CTU row
in its header and the picture width, never from a count of received
packets, so a lost group does not move the groups after it. In a new epoch
the first row's base slot is 0, so a stream that resumes in the middle of a
row with a first group ``G`` puts it in slot ``G mod 18``, with a ring offset
of 0, and leaves the slots before it empty until the ring wraps.

Results of a CTU are queued before the credit record that frees the CTU, and
the record queue keeps its order. When you see a credit that frees a CTU,
every result of that CTU has therefore been sent, and a result still
missing was lost on the result link. You get it back with a replay request.

Result replay
~~~~~~~~~~~~~

The transmitter writes each result record from the record queue into the
replay buffer, gives it the next 16-bit sequence number as it leaves the
queue, and sends results only from there. The buffer is two block RAMs of
512 words of 72 bits, so it holds 256 records of 144 bits, each in two
words at the addresses given by the low 8 bits of the number. A record is
taken from the queue in two cycles. Its second half is written as the queue
pops it and its first half from a register one cycle later, and both writes
and the pop finish even under a transmit reset, so no slot is left half
written. The buffer is read through the block RAMs' output registers, two
cycles after the address. It reads the first half of the next replayed
result in every cycle that does not read a second half, and the first send
of a new result takes its first half from the register, so every record
keeps the byte timing of a single-cycle read. Four numbers are kept under
the board reset alone: the next number to give, the first number never sent whole,
and the replay's next number and end. The transmitter sends new results in
order from the buffer and takes a record from the queue only when every
numbered result has been sent once. A replay resends its numbers in turn
with the new records, so the record queue keeps draining and core control
never waits on it for long, and a new result is not taken while it would
overwrite a slot that the replay still has to send. A credit record is sent
straight from the queue with the next number to give in bytes 11 and 12, so
every result below it has been sent whole, and it leaves the queue after
its last byte. Payload bytes go out through a nine-byte shift register that
is loaded twice per record, from the buffer, the queue or the status
fields.

A replay request travels from the parser through the receiver's event
crossing to the control domain, which keeps the latest one and hands it to
the transmit domain through a request and acknowledge toggle. There it
starts a replay at the named result when that result is still held, or
queues a status record of cause 7 when it is not. The request is judged a
cycle after it arrives, against the oldest and next numbers as they stand in
the verdict cycle. When a result leaves the queue in that cycle and the
buffer is full, the result overwrites the oldest slot, so the verdict uses
the oldest number that the pop leaves, and a refusal names that number as
the oldest held. When the pick would take a result from the queue in the
cycle of a verdict for the oldest held result, the take waits, as it does
for a replay that still has to send the slot, so an honoured request never
meets the overwrite of its slot. A transmit reset leaves
the numbers as they are, so the result that it cut is sent again after
training, and a result whose last byte was sent is not sent again. The
deadline for a request is derived in the BCW search board interface
document (Result sequence numbers and replay).

Loss handling
~~~~~~~~~~~~~

When the board loses the forwarded clock, loses framing or sees a CRC
error, it sends a link status record at once, ahead of any queued record.
The record gives the cause, the last job number received intact and the
host's last issued job number from the latest marker. Until link up the
board repeats the record with cause 5 (retrain request) every 8,192
transmit word clocks (54.6 µs) after the last status record, so a status
record lost on the result link does not leave the link down. The repeat is
held, and its interval restarts, while the lanes are aligned without
framing, because you have then trained, and a repeat that reached you
between your first marker and link up would make you train again.

The control domain notices a stopped forwarded clock after 500 control
cycles (10 µs) without a clock edge. It reports the loss on the result link
and tells core control at once, without waiting for the clock to return.
Once core control has taken every entry that reached the receive queue
before the loss, it closes the open packet as bad and handles the loss as
a link event carrying the receiver's last intact job number and the
latest marker's number. Every job up to that marker's number that was not
received intact is then returned ``LINK_LOSS``, within 2 ms of the loss
even if the clock stays away.

When the clock returns, the receiver first parses the words that the
stopped clock left in its input stages, about 12 link words in the
top-level testbench, and it sees the loss only about 6 word clocks later.
It can therefore finish a packet whose CRC word was among those words,
with a good CRC. This can be the jobs packet that core control has already
closed as bad, whose jobs the receiver then counts in its last intact job
number, or the CTU end behind it. After the closing end and event, the
receive queue drops every entry up to the receiver's own next event, so
core control never acts on such a late packet. Core control also judges
every link event against its own count of the jobs that it took intact,
and it uses the receiver's number only for the first event after the
board reset, before any jobs packet. The jobs of the late packet are
returned ``LINK_LOSS`` after the first marker that follows training,
although the status records name them as received intact, and their CTU
stays held until those results, as every CTU that a loss cuts does. The
receiver's own event then reports the loss again, which changes nothing in
core control.

A picture start packet whose width is below 128 is refused. The parser
checks the width when the packet's CRC is good, marks the packet bad so
that core control keeps the previous picture, raises an event of cause 6
and drops every packet until training, as it does after a CRC error. The
control domain counts the event in ``PICTURES_REFUSED`` and sends a status
record that asks you to retrain.

When you receive the status record, stop sending packets, train for at
least 2,048 words and send an alignment marker. The marker carries your
last issued job number. Send only markers and idle words, and replay
requests once the link up record has arrived, until a credit record of the
next epoch arrives.

The board then returns a result for every job you issued:

.. list-table::
   :header-rows: 1

   * - Job
     - Result
   * - Received intact, with its CTU and window groups intact
     - Searched normally
   * - Received intact, with a CTU or group lost
     - ``LINK_LOSS``, vectors as received
   * - Never received, up to the job number in the first marker after
       training
     - ``LINK_LOSS``, zero vectors
   * - Discarded by a core reset
     - ``CORE_RESET``, vectors as received
   * - Received intact, in a CTU whose samples arrived before the epoch's
       first picture start
     - ``LINK_LOSS``, vectors as received

A CTU that a loss cuts short stays held until the jobs that the first
marker after training reports missing have been returned, so the credit
that frees it follows their results.

Relock and resume
~~~~~~~~~~~~~~~~~

After training the board waits until it holds no CTU of the old epoch and
has returned every job up to the marker's job number. It then starts a new
credit epoch: every slot and both CTU buffers are free, the totals restart
from 0 and the epoch number in the credit records goes up by one in the
same cycle, so no credit record carries the new totals with the old number.
The first credit record of the new epoch, together with the link up record
of your latest training, is your signal to resume. A loss that reaches core
control while it drains holds the new epoch until the link up of your next
training. Core control takes nothing from the receive queue while it drains,
and when the job store is empty and a link event or packet end waits in
front, it ends the drain without starting the epoch, takes the loss and
drains again from the next link up. It does the same from a reset of the
receive queue's read side until the queue offers an entry after it, because
the first entry is that reset's loss, while a link up loaded before the
reset may still wait in front (see the BCW search board interface document, Loss
and relock, for the exception). You
resume with the first CTU whose CTU end you had not sent. You send the
picture start of its picture, its whole window as at a row start, then its
samples and the jobs that you had not issued.

Core control forgets the picture start when a new epoch starts and on a
core reset, because the one it holds may belong to another picture than
the CTU that you resume with, for example when the loss cut the picture
start that you sent last. A CTU whose samples arrive in an epoch before any
picture start of that epoch is held and freed in arrival order, but its jobs
are not searched (see the table under `Loss handling`_). Its groups are
freed by count, because the window rule would take an earlier picture's
width. No read needs them, and the picture start that must come before the
next searched CTU begins a new row, which the receiver's order check starts
at group 0. When the CTU is freed, with no early release, the freed total
becomes the number of groups received in the epoch before its samples
packet. That number is the smaller of the two lists' received totals,
because one freed total serves both lists, so a list that received more
keeps the surplus held until the epoch ends. Groups received after the last
such CTU and before the picture start are freed as soon as no such CTU is
held, ahead of every CTU that follows the picture start, so the next
picture has all 18 slots of each list. The samples of these groups are
written with the width that core control still holds, and no search reads
them.

The relock time is derived under `Relock time`_.

Resets
------

The control domain resets every other domain. It takes its own reset from
the board reset pin (``rst_n``) and the PLL lock, and it asserts every
domain's reset with it. ``DOMAIN_RESET`` resets the receive, transmit or
core domain alone. Each domain reset runs this sequence in the control
domain:

#. Assert the transmit or core domain's reset, and put the control side's
   receivers of pulses from the domain in reset. For the receive domain,
   close the far sides of its word domain instead: the receive queue's read
   side goes into reset, and the word side stops writing into the event
   crossing and into the job numbers that survive its reset.
#. Two control cycles later, hold the domain's ports and the control side
   of each of its crossings not ready, in reset.
#. Two control cycles later, assert the receive word domain's reset.
#. For the transmit domain, stop the edge clock, restart its divider and
   run the edge clock again, so the word clock starts in step with the
   gearing.
#. After 32 control cycles, release the reset of each domain that has
   reported it. Each side leaves reset synchronously to its own clock,
   within three of its cycles.
#. After 16 more control cycles, release the hold and the close, but only
   for domains that have reported leaving reset. A domain whose clock is
   absent stays held, with its reset asserted until its clock returns to
   take it, and ``DOMAIN_RESET`` shows its reset as in progress until then.
#. For the core domain, copy all four parameter sets to the core again
   before the first job is accepted.

The order meets the rule for reset assertions under `Clock crossings`_. The
transmit and core resets, and the reset of the receive queue's read side,
pass a two-flop synchronizer into a register of their own clock
(``domain_reset_sync``), so they are asserted and released on that clock
and every path from them is timed like any other path of the clock. They
arrive within four of their clock's cycles (33 ns at the core clock), before
the control side's toggle of any request and acknowledge handshake, which
the hold resets 40 ns after the request, can reach them. The control side's
receivers of pulses from the domain are reset with the request, and its
handshake sources are in reset before an acknowledge toggle that the
domain's reset returns to 0 can pass their synchronizer. The receive word domain takes its reset
asynchronously, because the forwarded clock may be absent. The close has
then passed its synchronizer into the word clock, within 20 ns of the 80 ns
before the reset, and the hold has reached the control side, so the reset
meets no far side that is still live. Only the word side's own registers
and the receive queue's write side and memory take its edge, and the
queue's read side leaves reset after the word side, so no entry written
under that edge is read. The testbenches check this order at every receive
reset. The board reset asserts every domain's board reset at once and the
transmit and core resets at their next clock edge, and nothing outlives it
except the lane delay lines, which it loads with 0.

The job accounting (which job numbers were accepted and not yet returned),
the credit epoch counter, the counters, the parameter sets, the last job
number seen and the record queue are reset only by the board reset, so they
survive a core reset. Each counter is kept in the domain that counts it
under the board reset alone, so no count is lost to a domain reset, and
only ``CORE_CYCLES`` restarts with the core. The receiver's event crossing
into the control domain is likewise cleared only with the board, so an
event raised before a receive reset's close is still counted and reported.
A core reset also resets the receive domain, so the receive queue is
emptied on both sides, and the first entry after it is a framing-loss event
that closes any packet left open. Lane delays survive every domain reset
and return to zero only with the board. A crossing into the core or
transmit domain that waits more than 1,024 control cycles (about 20 µs)
resets that domain automatically.

The far sides of the receive word domain (the receive queue's read side,
the snapshot, clock-loss and halt crossings and the clock watch) leave
reset only after the word side has reported leaving its own, after a
receive or core reset as after the board reset. While the forwarded clock
is absent the word side keeps its old state, so nothing of it is read
meanwhile. After the board reset, the event crossing's read side and the
control side of the lane delay crossing likewise wait until the word side
has left its board reset, and a lane delay load shows as in progress until
then. The clock watch counts an edge only between two samples taken after
its own reset, so a reset taken with the clock absent reports no clock loss
until the clock has returned and stopped again.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Data in flight
     - Jobs in flight
   * - Receive
     - Lane alignment and framing are lost and the receive queue is emptied
       on both sides. The board sends a status record and you retrain.
     - Jobs already in the core finish normally. Jobs whose packets were in
       flight come back ``LINK_LOSS`` after relock.
   * - Transmit
     - The record in progress is cut. The transmitter trains for 2,048 bytes
       and then sends a cut record again whole, a result from the replay
       buffer. The record queue, the replay buffer and the sequence numbers
       are reset only with the board, so no record is lost, and a status
       record in flight is issued again.
     - None are lost and none is sent twice. Jobs wait to start while 32
       results are owed (see `Groups, sections and contexts`_). A result
       record whose last byte left the framer before the reset counts as
       sent. If the reset cut it on the pins all the same, your replay
       request recovers it.
   * - Core
     - Contexts, tables, CTU buffers and the window bookkeeping are cleared
       and the receive queue is emptied on both sides. The board requests a
       retrain and a new epoch starts with every slot free.
     - Every job accepted and not returned comes back ``CORE_RESET``.
       Queued results are kept.
   * - Control (with the board)
     - Everything, including the counters
     - None survive. The host must restart the stream after training.

Every port is ready in the first cycle after its reset ends, and a transfer
in that cycle is handled like any other. The register bus sits in the
control domain and answers during every other domain's reset.

Clocks
------

One EHXPLLL runs its VCO at 600 MHz from the 25 MHz oscillator. The receive
side has no PLL, because a PLL's lock time would not fit the relock budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - Receive edge
     - 300 MHz
     - Forwarded clock pin, ECLKSYNCB
   * - Receive word
     - 150 MHz
     - CLKDIVF of the receive edge clock
   * - Transmit edge
     - 300 MHz
     - PLL CLKOP, ECLKSYNCB
   * - Transmit clock lane edge
     - 300 MHz, a quarter period later
     - PLL CLKOS, ECLKSYNCB
   * - Transmit word
     - 150 MHz
     - CLKDIVF of the transmit edge clock
   * - Core
     - 120 MHz
     - PLL CLKOS3
   * - Control
     - 50 MHz
     - PLL CLKOS2

The IDDRX2F and ODDRX2F gearing boxes take their edge clock and the word
clock divided from it, so each gets its own clock and phase at the boundary.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Method
     - Bound
   * - Receive word
     - Core
     - Receive queue
     - Asynchronous FIFO, Gray pointers, two-flop synchronizers
     - Pointer bits routed within 6.6 ns (one word clock) of each other
   * - Core
     - Transmit word
     - Result and credit records
     - Asynchronous FIFO, Gray pointers
     - As above
   * - Control
     - Transmit word
     - Link status records, retrain, replay requests
     - Request and acknowledge toggle, data held until acknowledged
     - Data stable two transmit cycles before the toggle is sampled
   * - Control
     - Core
     - Parameter sets, core enable, forwarded-clock loss with the
       receiver's job numbers
     - Request and acknowledge toggle, one ``param_valid`` pulse per set
     - Data stable two core cycles before the pulse
   * - Core
     - Control
     - Counters, job accounting status
     - Snapshot handshake
     - Value at most 2 µs old when read
   * - Control
     - Receive word
     - Lane delays
     - Request and acknowledge toggle with a timeout
     - Timeout 20 µs when the receive clock is absent
   * - Control
     - Receive word
     - Forwarded-clock loss, gearing wait, halt after a retrain request or
       a packet sent with no credit
     - Toggle pulse for the loss, two-flop synchronizer for the wait,
       request and acknowledge toggle for the halt, control sides reset by
       the hold
     - Seen within five word clocks of the clock's return
   * - Receive word
     - Control
     - Clock activity, link events, replay requests
     - Toggle into a two-flop synchronizer, asynchronous FIFO for the
       events, cleared only with the board
     - Loss of the clock seen within 20 µs
   * - Transmit word
     - Control
     - Transmitter up, status record and flagged result sent, counters
     - Two-flop synchronizer, toggle pulse, snapshot handshake
     - Value at most 2 µs old
   * - SPI pins
     - Control
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - Two-flop synchronizers, 5 samples per SPI clock at 10 MHz
     - ``spi_miso`` changes within 60 ns after a rising ``spi_sclk``, so it
       is valid 40 ns before the next one
   * - ``rst_n``, PLL lock
     - Every domain
     - Board reset
     - Asynchronous assert, release through a three-stage reset
       synchronizer
     - Release within three cycles of each domain's clock
   * - Control
     - Core, transmit word
     - Core and transmit domain resets, reset of the receive queue's read
       side
     - Two-flop synchronizer into a reset register of the destination
       clock
     - Asserted and released within four destination cycles
   * - Control
     - Receive word
     - Receive domain reset
     - Asynchronous assert after the close, release through a three-stage
       reset synchronizer
     - Close seen at least 60 ns before the reset
   * - Control
     - Receive word
     - Close of the receive word domain
     - Two-flop synchronizer
     - One word period
   * - Receive word, transmit word, core
     - Control
     - Reports of each reset, and of the receive word domain's board
       reset
     - Two-flop synchronizer
     - One control period

The routed delays of every crossing are checked against this table at each
release.

The board reset, in every domain, and the receive word domain's reset are
asserted through the asynchronous preset of ``reset_sync``, so their rising
edge bears no relation to the clock of any register that reads them. Only
their release is synchronous. Such an assertion, and any logic that combines
it without a register, may therefore reach only the registers inside that
reset and the first stage of a synchronizer. A handshake that leaves a
domain must be closed by a signal of the reading clock before the reset
arrives, or it must read a register that takes the reset, which is a
synchronously asserted copy. The transmit and core domain resets and the
reset of the receive queue's read side are such copies (`Resets`_).
``tools/cdc_check.py`` follows every reset that another clock domain or a
pin presets or clears asynchronously, from its chain through the logic to
the first clocked inputs, and judges each input as the table shows. A reset
that ``domain_reset_sync`` asserts on its own clock is a register of that
clock, timed and checked for crossings like any other, so it is not
followed, but the registers that it forces belong to it.

.. list-table::
   :header-rows: 1

   * - Input reached by the assertion
     - Verdict
   * - Flip-flop whose next state the assertion forces, through its reset
       input or through the logic in front of its data with its enable held on
     - Inside the reset
   * - Flip-flop forced by a reset that every assertion of this one also
       asserts, at once or at the next edge (the board reset presets every
       ``reset_sync`` chain and sets every ``domain_reset_sync`` register, so
       it may reach the registers of every domain reset)
     - Inside the reset
   * - First stage of ``sync_bit``, with only the reset's own logic in front
     - Synchronizer
   * - RAM port whose address registers are inside the reset
     - Inside the reset
   * - Flip-flop that only another reset forces, or a RAM port with such a
       register behind its address
     - Fault
   * - Flip-flop or RAM port that no reset forces
     - Not reported
   * - Output pin, I/O logic or delay control
     - Fault

The trace stops at every register, except that a register which the reset
clears asynchronously passes the assertion on at once. A register that takes
the reset synchronously may see the asserting edge in its setup window and
take the reset one cycle late, but from the following edge on it holds its
reset value, because the reset is then steady. Its output changes only on its
own clock, so it is not treated as derived from the reset, and this is what
makes a synchronously asserted copy a legal qualifier. The exposure that
remains is one register resolving within one period of its clock, which
every register that takes the reset synchronously already has. Registers
without a reset hold data that a register with a reset qualifies, so they
are counted but not reported. The check reads structure only. A reset that
the sequencer asserts together with another (a core reset also requests a
receive reset) is therefore not inside the other.

Pins and banks
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Bank
     - Standard
     - Pins
   * - Receive data, 12 pairs, and forwarded clock
     - 6 (left)
     - LVDS25, VCCIO 2.5 V
     - 26, clock on PCLKT6_0
   * - Transmit data, 2 pairs, and clock
     - 3 (right)
     - LVDS25, VCCIO 2.5 V
     - 6
   * - 25 MHz oscillator
     - 3
     - LVCMOS25
     - 1, on LRC_GPLL0T_IN
   * - SPI, interrupt, reset
     - 0 (top)
     - LVCMOS33
     - 6
   * - Configuration flash
     - 8
     - LVCMOS33
     - Dedicated pins

The ball and site of every port are listed in the Pin table document, which
is generated from the device database.

Flash layout
------------

The flash is 128 Mbit. It holds the production image at address 0 and the
fallback image at the golden address 0x400000, which is aligned to a 64 KiB
sector and lies well above an uncompressed LFE5U-85F bitstream (1,927,725
bytes). The jump to the fallback image is in the last page of the flash.
``ecpmulti`` assembles the image from ``--input`` (the production image),
``--golden`` and ``--goldenaddr 0x400000`` (the fallback image) and
``--flashsize 128``. The installed ``ecpmulti`` also wants an address for
every further input, so a spare copy of the fallback image sits at
0x800000. The fallback image contains the register bus, reports itself in
bit 0 of ``IMAGE`` and leaves the links idle. Its registers are those of the
production image, except that status bits other than the PLL lock, the lane
delays and monitors, and every counter except ``SPI_ERRORS`` read 0. A boot
from the fallback image on a board has not been run.

Floorplan
---------

The device has four block RAM rows (Y 22, 46, 70 and 82) and three
multiplier rows (Y 10, 34 and 58), each spanning the die, and the design
uses 94% of the block RAMs and 96% of the multipliers, so these sites
decide where most units sit. Left to itself, the placer scattered the block
RAMs of one memory over several rows and each unit's multipliers over whole
rows. ``flow/floorplan.py`` therefore gives every block RAM and multiplier
its site before placement. Group 0 takes the left half of the die, near the
receive bank, and group 1 the right half, near the transmit bank:

.. list-table::
   :header-rows: 1

   * - Sites
     - Left half
     - Right half
   * - Each block RAM row, from the outer edge
     - Two row banks of group 0's window store (16 block RAMs, or 14 at
       8-bit samples with each edge bank at the outer end of its row bank)
     - Two row banks of group 1's window store
   * - Next free block RAM sites
     - Group 0's target buffer
     - Group 1's target buffer
   * - Block RAM, Y 70, left end
     - Receive queue, before the window banks
     -
   * - Remaining block RAM sites, from the middle
     - CTU buffers, job store, replay buffer, core control tables
     - CTU buffers, job store, replay buffer, core control tables
   * - Multipliers, from the middle
     - Group 0's bilinear weighting and builder
     - Group 1's bilinear weighting and builder

The rest of the logic is placed around these sites. With
``FLOORPLAN_REGIONS=1`` the script also keeps every logic cell of each group
in its half. The 8-bit netlist of ``runs/pnr-full-6.md`` was placed with and
without the regions, with the same wire length within 4% and core clock
estimates of 58 to 62 MHz. The smaller netlists of ``runs/pnr-full-7.md``
(73% to 78% of the logic cells) were placed without the regions, with core
clock estimates of 55 to 77 MHz. None was routed, so the plan's effect on
routed timing is unknown.

You can also keep each window store in two block RAM rows with
``STORE_ROWS=70,82 EDGE_ROWS=46 RECEIVE_ROWS=46``, which puts the word
banks of row banks 0 to 3 in Y 70 and 4 to 7 in Y 82 and the edge banks
and receive queue in Y 46, and change the order in which the groups'
multiplier rows are filled with ``MULTIPLIER_ORDER``. On one seed the
compact stores gave 4% more placed wire length but the fastest router1
progress of any run, and the whole design still did not route
(``runs/pnr-full-8.md``), so the default plan is unchanged. The
plans of the single-group core are described in ``runs/pnr-full-3.md``.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

At 120 MHz a job has ``120e6 / jobs_per_second`` cycles. A random-access
1080p60 stream of 256-sample CUs has 486,000 jobs per second, which gives
246.9 cycles per job and 2.0 M cycles per picture, and a low-delay 1080p30
stream 493.8 cycles per job and 4.0 M per picture. The worst case is four
passes, so each list moves in two passes of three steps, and each group
runs two of a context's passes and builds two of its targets.

A group spends one cycle per tile on an integer or half step and two on a
quarter step, and its window port reads once per tile in every step and
build. A walk of ``N`` tiles of a CU 4 wide takes ``N + 1`` reads. Builds
take only the port cycles that the steps leave free, which include the
second cycle of every quarter step, so they cost no group cycles. Per
context and group, with ``N`` tiles of a wide CU, that is:

* group cycles: ``2 * (N + N + 2N) = 8N``,
* window port cycles: ``2 * 3N + 2N = 8N``.

The table gives the load of each group and port at the required rates in
the worst case of four passes. Both groups carry the same load in this
case.

.. list-table::
   :header-rows: 1

   * - CU stream
     - Contexts
     - Cycles per job
     - Group cycles
     - Group load
     - Port cycles
     - Window port
   * - 16 by 16, random access 1080p60
     - 3
     - 246.9
     - 192
     - 78%
     - 192
     - 78%
   * - 64 by 4 and 32 by 8, random access 1080p60
     - 3
     - 246.9
     - 192
     - 78%
     - 192
     - 78%
   * - 4 by 64, random access 1080p60
     - 3
     - 246.9
     - 192
     - 78%
     - 216
     - 87%
   * - 8 by 8, random access 1080p60
     - 1
     - 61.7
     - 16
     - 26%
     - 16
     - 26%
   * - 16 by 8, random access 1080p60
     - 1
     - 123.5
     - 32
     - 26%
     - 32
     - 26%
   * - 128 by 128, random access 1080p60
     - 3
     - 15,802
     - 12,288
     - 78%
     - 12,288
     - 78%
   * - 16 by 16 and 64 by 4, low delay 1080p30
     - 5
     - 493.8
     - 320
     - 65%
     - 320
     - 65%
   * - 16 by 16, random access 1080p60, five indices
     - 5
     - 246.9
     - 320
     - 130%
     - 320
     - 130%

Contexts stop after two or three passes more often than after four, and
pass 1 always runs on group 1, so group 1 carries 11% to 13% more steps
than group 0. The full-length runs with the RTL groups measured the
cycles below at 10-bit samples, with the receive queue at line rate and
the early release of column groups (``runs/rate-128-cus.md``). Busy is the
share of the picture budget in which group 0 and group 1 took a tile into
their cost sections, from the earlier runs of the same streams
(``runs/rate-two-groups.md``), which the later changes did not alter. Every
result matched the model. The behavioural groups of the core bench, which
have the same occupancy and return results sooner, took up to 6% fewer
cycles.

.. list-table::
   :header-rows: 1

   * - CU stream
     - Cycles per picture
     - Budget
     - Load
     - Group busy
   * - 16 by 16, random access
     - 1,648,807
     - 2,000,000
     - 82%
     - 64% and 72%
   * - 64 by 4, random access
     - 1,647,210
     - 2,000,000
     - 82%
     - 64% and 72%
   * - 4 by 64, random access
     - 1,776,916
     - 2,000,000
     - 89%
     - 62% and 70%
   * - 32 by 8, random access
     - 1,647,588
     - 2,000,000
     - 82%
     - 64% and 72%
   * - 8 by 8, random access
     - 1,679,516
     - 2,000,000
     - 84%
     - 23% and 25%
   * - 16 by 8, random access
     - 1,625,924
     - 2,000,000
     - 81%
     - 22% and 24%
   * - 128 by 128, random access
     - 1,967,075
     - 2,000,000
     - 98%
     - 63% and 71%
   * - Mixed, random access
     - 1,824,251
     - 2,000,000
     - 91%
     - 53% and 60%
   * - 16 by 16, low delay
     - 2,779,125
     - 4,000,000
     - 69%
     - 57% and 63%
   * - 64 by 4, low delay
     - 2,781,344
     - 4,000,000
     - 70%
     - 57% and 63%
   * - Mixed, low delay
     - 2,798,492
     - 4,000,000
     - 70%
     - 47% and 53%
   * - 16 by 16, random access, five indices
     - 2,779,395
     - 2,000,000
     - 139%
     - 113% and 126%

Random-access pictures of small and medium CUs take about 1.6 M cycles on
the link alone, which sets their rate. The 128 by 128 stream took 2.39 M
cycles (120%) before the whole buffer was handed over behind the pass's
last read, and 2.08 M (104%) after it. The rest came from the two CTUs on
the board. The ring holds the windows of two CTUs, so the next CTU's last
column groups could only follow the results of the oldest one, and after
each freed CTU the link spent about 10,000 cycles on them and on the CTU's
samples while the one CTU left had too few contexts to keep both groups
busy. The early release of the groups that no job of the oldest CTU reads
(see `Credits and sending order`_) cut that to about 7,700 cycles, and
group 1, the busier group, no longer pauses its steps for whole-buffer
builds. The stream now takes 1.97 M cycles (98.4%) at either sample width
(review row C2). Letting step results pass build results made the other
streams 2% to 7% faster than in the first runs, because their steps no
longer wait behind builds, and the early release took another 0.4% to 2%
from the random-access streams whose host waits for credit.

A random-access picture whose references all precede it may use five
indices, and the host then names them with the picture's low-delay flag.
Such a picture needs 130% of the group cycles in the worst case and took
2.78 M cycles, 139% of its budget, because group 1 then carries the larger
share. The board falls 6.5 ms behind during that picture and makes it up
over the next pictures, each of which leaves 0.32 M cycles (2.7 ms) of its
budget free, so the stream is back on time after the third picture. The
host is held back by credits meanwhile, so the wait from a CTU's last job
to its last result stays 337 µs, but the encoder receives the picture's
results up to 6.5 ms late.

Block RAM
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - User
     - Organisation
     - EBR
   * - Window stores
     - 56 banks of 512 by 36 per list, read 18 bits wide (64 read 36 bits
       wide at 10 bits)
     - 112 at 8 bits (128 at 10 bits)
   * - Target buffers
     - 16 banks of 512 by 36 per group, 16 pages of 32 tiles
     - 32
   * - CTU buffers
     - 2 buffers of 128 by 128 samples, each kept to the search's sample
       width
     - 16 at 8 bits (24 at 10 bits)
   * - Job store
     - Jobs of the CTUs on the board
     - 5
   * - Receive queue
     - Asynchronous FIFO
     - 3
   * - Result replay buffer
     - 256 result records
     - 2
   * - Engine cost tables
     - Step costs of 32 contexts, 128 and 160 bits per group, and best
       costs, 34 bits
     - 10
   * - Engine job and context tables
     - Job fields of stage 2 (67 bits) and of stage 11 with the start
       vectors (142 bits) for 32 jobs, late context fields (37 bits) for 32
       contexts
     - 8
   * - Index decision
     - Best choice of 32 jobs, 99 bits
     - 3
   * - Searched result queue
     - 32 result entries of 137 bits
     - 4
   * - Total
     -
     - 195 of 208 at 8 bits

The total exceeds the requirements' 144 block RAMs by 51. The engine's cost
tables and the groups' step result queues were distributed RAM until the 93%
netlist could not be placed; in block RAM they freed 314 distributed RAM
blocks and the slices beside them (``runs/fit-registers-and-ram.md``). The
engine's job and late context tables, the index decision's best table and
the searched result queue followed, because each is read only into a
register (``runs/block-ram-tables.md``). The step result queues were later
removed, which left 13 block RAMs free. A group emits each step result in
the cycle after it finishes, because the step emit has priority over a
build's and the result port has no back-pressure, so a step result never
waits and one register holds it (``runs/ooc-group-160-5.md``). A window bank is
one block RAM of 512 words of 36 bits. The 8 row banks by 8 word banks per
list, or by 6 word banks and an edge bank at 8 bits, give the single-cycle
8 by 11 read without any bank read twice. The requirements' table counted
108 for the windows and has no line for the target buffers.


Logic
~~~~~

LUT counts below are LUT4 cells plus both halves of every carry cell and
distributed RAM cell, as Yosys reports them after ``synth_ecp5`` with the
window stores, bilinear stages, cost sections, builders and target buffers
kept whole (``runs/synth-full-5.md``, RTL of commit 08b67f3). Logic cells
are nextpnr's count after packing.

.. list-table::
   :header-rows: 1

   * - Part
     - LUTs, 8-bit samples
     - LUTs, 10-bit samples
     - Plan, 8-bit
     - Plan, 10-bit
   * - Window stores, 2
     - 15,578
     - 18,865
     - 11,200
     - 14,000
   * - Bilinear stages, 2
     - 15,120
     - 17,864
     - 12,000
     - 14,400
   * - Cost sections, 9
     - 14,065
     - 15,453
     - 13,500
     - 16,200
   * - Target builders, 2
     - 5,696
     - 6,688
     - 4,400
     - 5,000
   * - Group sequencers, core control, link, board
     - 24,311
     - 25,064
     - 15,100
     - 15,100
   * - Total
     - 72,854
     - 81,954
     - 56,200
     - 64,700
   * - Logic cells after packing
     - 85,260 (101.9%)
     - 94,486 (113.0%)
     -
     -

Neither width fits the device's 83,640 logic cells, let alone the 80%
(66,912) at which a design is taken to route with its clocks met, so the
design cannot be placed (``runs/pnr-full-4.md``). The window stores are the
part furthest above the plan, because each of the 880 output bits of a
10-bit read (704 at 8 bits) chooses among 8 row banks by 24 ring positions,
and a network of LUT4 selects needs at least about 6,700 LUTs for that at
10 bits and 5,300 at 8 (``runs/ooc-window-store.md``). Core control is
about twice the plan's 6,000. The requirements' table gives 50,700 LUTs.
The per-part sums of the table are a little above the totals, which count
distributed RAM as two LUTs per cell.

The first build with one group per list at full sample rate, with an
exact evaluator, took 126,308 LUTs (``runs/synth-full-2.md``). The single
half-rate group that replaced it fitted at 50,482 LUTs and 71% of the logic
cells and routed (``runs/synth-full-4.md``, ``runs/pnr-full-3.md``), but
needed about four times the cycles of the required rates
(``runs/rate-single-group.md``).

Link bandwidth
~~~~~~~~~~~~~~

Samples travel 24 to 5 link words, which wastes no bits. A 1080p picture has
9 CTU rows (the last one partial) and 15 CTU columns, and 80 column groups
per list and row. Per picture the host sends:

.. list-table::
   :header-rows: 1

   * - Packets
     - Words each
     - 208 rows
     - 224 rows
   * - Column groups, 2 by 80 per row, 9 rows
     - ``3 + 5 * ROWS``
     - 1,501,920
     - 1,617,120
   * - CTU samples, 135
     - 3,418
     - 461,430
     - 461,430
   * - Jobs, 32,400 8 by 8 CUs, 64 per packet
     - 258
     - 130,614
     - 130,614
   * - CTU ends and picture start
     - 3
     - 408
     - 408
   * - Markers, one per 4,096 words
     - 1
     - 512
     - 540
   * - Total
     -
     - 2,094,884
     - 2,210,112

At 60 pictures per second that is 125.7 M words per second (6.03 Gb/s, 84%
of the raw 7.2 Gb/s) in the first release and 132.6 M words per second
(6.37 Gb/s, 88%) in the second. A stream of 16 by 16 CUs needs 5.75 and
6.08 Gb/s, and low delay at 30 pictures per second half as much.

Core control must take these words at 120 MHz. One word per cycle is only
120 M words per second, 105% and 110% of the load above, so the receive
queue delivers up to two words per cycle. A column group row is 5 link
words and one word for every bank of a row bank, so the window write path
writes a whole group row in one cycle. The CTU buffers must take at least 6
samples per cycle, which is the line rate.

Result latency
~~~~~~~~~~~~~~

Credits allow two CTUs on the board. When the last job of CTU ``c + 1``
arrives, the core still holds at most the rest of CTU ``c`` and all of
``c + 1``. CTU ``c + 1``'s samples were sent only after CTU ``c - 1`` had
been freed, and some of its column groups too, unless the early release
let them through (see `Credits and sending order`_). At line rate the
samples alone take at least ``T = (3,418 + 258) / 150 = 25 µs``, during
which the core works on CTU ``c``, and ten groups more take ``T = (10 *
1,043 + 3,418 + 258) / 150 = 94 µs``. With ``Wc`` the time the core needs
for one full CTU, the latency is at most ``2 * Wc - T`` plus the pipeline
of the last context and the record's transmission (0.2 µs).

The limit of 500 µs therefore holds while ``Wc`` stays below about 262
µs, or 297 µs where the groups are not released early. A 1080p picture has
135 CTUs, and the measured pictures give an average ``Wc`` of 109 µs for
random access with 16 by 16 CUs and 184 µs for low delay and for the
five-index picture. The full-length runs measured the longest wait from a
CTU's last job to its last result below at 10-bit samples
(``runs/rate-128-cus.md``).

.. list-table::
   :header-rows: 1

   * - CU stream
     - Longest wait
   * - 16 by 16, random access
     - 182 µs
   * - 64 by 4, random access
     - 186 µs
   * - 4 by 64, random access
     - 210 µs
   * - 8 by 8, random access
     - 73 µs
   * - 128 by 128, random access
     - 260 µs
   * - Mixed, random access
     - 316 µs
   * - 16 by 16, low delay
     - 335 µs
   * - 64 by 4, low delay
     - 341 µs
   * - Mixed, low delay
     - 397 µs
   * - 16 by 16, random access, five indices
     - 337 µs

Every one of these is below the 500 µs limit. The longest, 397 µs, is in
the low-delay stream of mixed CU sizes, and 386 µs at 8-bit samples. The
early release of column groups lets the next CTU in sooner, so every wait
but those of the 8 by 8 and 16 by 8 streams grew, by up to 84 µs (the
random-access mixed stream, from 232 µs).

Relock time
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Detect the loss (framing: up to one marker interval)
     - 27.3 µs
   * - Send the status record
     - under 1 µs
   * - Host reaction (assumed)
     - 200 µs
   * - Training, 2,048 words
     - 13.7 µs
   * - Framing regained, one marker interval
     - 27.3 µs
   * - Old CTUs drained, in parallel with the steps above
     - up to the longest wait of `Result latency`_, 397 µs
   * - Reload of the resumed CTU, picture start, 2 by 12 groups, samples
       and jobs (28,711 words, or 30,631 for 224 rows)
     - 191 µs, or 204 µs
   * - Total to the first searched job
     - 588 µs, or 601 µs for 224 rows

The steps before the reload take 269 µs at most, and the drain of the
CTUs that the loss caught takes up to 397 µs at full load, so the drain
sets the start of the reload. The total is the drain plus the reload, 588
µs, well below 2 ms. A status record lost on the result link adds one
repeat interval of 54.6 µs. These figures are derived from the full-length
runs with the RTL groups and were not simulated as a relock.

Protocol models
---------------

Two Murphi models check the link protocol and the ownership of the core's
buffers before the RTL. You run both with ``make model`` (outside CI). It
installs ``rumur`` if it is missing, generates and compiles each verifier
and fails on any error, deadlock or run longer than five minutes. The link
model runs twice, once with two faults for safety and deadlock and once
with one fault for liveness as well. ``make -C
proto counterexamples`` takes each fix below out again and passes only if
its counterexample comes back. It runs each replay on one thread, which
finds the shortest trace first, so a fix that guards two checks always
brings back the same failure.

Link protocol model
~~~~~~~~~~~~~~~~~~~

The model has the host, the link in each direction, the board's job
accounting and the transmitter's result numbers and replay buffer, at the
smallest size at which requests collide: one CTU row of 3 CTUs in which CTU
``c`` needs groups ``c`` and ``c + 1`` (job 1 reads only group 2, so CTU 1
frees group 1 early once it has ended and is the oldest CTU held), a ring
of 3 slots (exactly two CTUs' windows, as 18 slots are), 2 CTU buffers, 3
jobs, a host link and a record
queue 2 messages deep, one record on the result wire and up to two faults.
The transmitter numbers a result as it takes it from the record queue and
keeps it, and the host discards a result whose number it holds, finds a
missing number from a later result or a credit record's next number, and
asks for it again, also while it waits for the new epoch. A fault is one
of: a packet corrupted on the host link after its data were written, a lost
forwarded clock (every word on the wire lost, except that the last words
of a job packet, of the CTU end behind it or of a CTU end alone can be
parsed by the receiver when the clock returns), a record lost on the result
link, a lost status record, a transmit-domain reset (the records on the
wire lost, the numbers and the buffer kept) and a core-domain reset. It
checks:

* ownership: no group is written into a slot in use and no CTU arrives
  without a free buffer,
* data: an unflagged job reads its own CTU and intact groups,
* order: packet and job numbers have no gap without a loss, running totals
  never go back or exceed what was sent, and a credit never overtakes a
  result of the CTU it frees,
* accounting: every issued job gets exactly one result after repeats are
  discarded, a job still open when its CTU is freed has a missing number
  that the host knows, and a flagged result follows a fault,
* deadlock and liveness: from every state the row can be sent and every job
  answered.

Any message that a state does not expect is an error. The model leaves out
the second list (both behave alike), row changes, picture starts, the
window check and all timing. The receiver's intact number is kept apart
from core control's count only for a packet held in the input stages, so
the status record's numbers are not modelled. The first version of the
model lost every word with the clock, so the receiver and core control
always agreed, and it could not find the two held-packet faults below. The
replay buffer holds every result, so a late request, which depends on
timing alone, is not modelled. A replay and the record queue take turns
freely. The periodic credit record, the repeated status record and a
repeated replay request fire only when they can change what the host knows,
which stands for their timers. No fault hits the training or a marker, so
the framing losses that the receiver reports before link up, and the
retraining that they ask for, are not modelled.

With two faults the model explores 17,334,866 states in 48 s on four
threads. Its liveness proof at that size runs past five minutes, so
liveness (every job answered and the row sent) is proved with one fault,
1,022,189 states in 14 s. The queues were 3 deep before the result numbers
were added. At 2 deep every earlier counterexample still comes back.

Buffer ownership model
~~~~~~~~~~~~~~~~~~~~~~

The model steps the core cycle by cycle, at the smallest sizes at which the
hand-over of a whole target buffer meets contention for pages and queued
commands. It has the host's pacing, a one-entry receive queue, the link
writer (two cycles per column group or CTU), a ring of 3 slots per list, 2
CTU buffers, the job and context tables, the context engine and the two
refinement groups. CTU 0 carries jobs 0 and 1, and CTUs 1 and 2 one job
each. The launcher starts all contexts of the oldest waiting job once
enough context entries are free.

Each group has its own list's window ring, a target buffer of one-tile
pages, a page allocator that holds one request and one grant, and the
command path of the RTL: the engine's command queue, the group's command
register, one pending register each for steps and builds, a step walk and
a build walk. A command moves on one register per cycle, and a build
command in the command register holds the commands behind it while the
build register is full. Step and build results leave each group in one
queue, in the order in which they finish. The engine takes one event per
cycle, from either group's result queue, either allocator's grant or the
launcher, and any source with an event waiting may be taken. This gives
each event a variable delay, while results of one group keep their order
as in the RTL. A build's first window read may also wait up to two cycles
for its original tile.

A pass has two steps in the model. The first stands for the integer and
half steps and reads the window and the target once per tile. The quarter
step gives every tile a second slot that reads only the target, and that
slot is the tile's last read. A build reads its own group's window and the
CTU buffer in the slots that the step walk leaves free, and it pauses an
integer or half step when it fills a whole buffer and can read. When the
engine queues the quarter step of a whole-buffer target, it marks the step
and tells the allocator. While the mark stands, the allocator hands the
whole buffer to its request if that request is for a whole buffer, and it
drops the release that the marked pass sends at its decision. Each group
counts the tiles that its marked steps have read, modulo four whole
buffers, and the build of a handed buffer writes tile ``i`` only once the
receiving group's count, less the count at which the marked step started,
exceeds ``i``. Decision outcomes are free choices, and passes run up to
four.

``make model`` runs the model in the three shapes below. The first is the
model's own constants, and the others change them on the command line.

.. list-table::
   :header-rows: 1

   * - Shape
     - Pages per group
     - Jobs and contexts
     - Host
     - Passes
     - Orders that it reaches
   * - Hand-over
     - 2
     - Jobs 0 and 2 fill a buffer and run two contexts each, jobs 1 and 3
       need one page and run one, 4 context entries
     - sends whenever its credits allow
     - 4
     - Both buffers handed over at once, a hand-over behind a fourth pass
   * - Pacing
     - 2
     - As above with one context per job, 3 context entries, no waits for
       originals
     - may hold back any packet
     - 4
     - A hand-over behind a fourth pass
   * - Queues
     - 3
     - Job 2 fills a buffer, jobs 0 and 1 run two contexts and job 3 one,
       4 context entries
     - sends whenever its credits allow
     - 2
     - A step held behind two queued builds

``make model-full`` runs the hand-over shape with the host's pacing, so
every part is in at once. Since a pacing host may also send whenever its
credits allow, it contains every run of the hand-over shape. It takes about
45 minutes on four threads, past the five minutes of ``make model``.

It checks:

* ownership: no column group is written into a slot in use, no CTU arrives
  without a free buffer, a build writes only pages that its context holds,
  no target tile is built again before its last read, and no build writes
  a page that a queued or running step still reads, a last read in the
  same cycle included,
* pages: every page held is released exactly once, because a release must
  free exactly the pages its context holds and a context that ends holds
  none, a context waiting for pages holds none in that group, and a context
  holds pages in one group except while its new target is built,
* data: every window read finds the groups of its own CTU, every CTU buffer
  read its own CTU, and every step reads tiles built for its own context
  and current pass,
* the allocator: a whole buffer is handed over only while every page is
  held, a last read is marked only on a buffer that its context holds
  whole, and the request that an allocator holds belongs to a context that
  waits for that group,
* the command path: every command in a group belongs to a context with a
  command of that kind in flight, and no queue overflows,
* deadlock and liveness: no state stalls, and from every state every job
  finishes.

Where the sections above leave a detail open, the model follows the RTL.
The mark reaches the allocator when the engine queues the quarter step,
which can be long before the group starts it. A whole-buffer build trails
only once its receiving group has had a marked step since reset, because
until then there is no count to trail. The allocator holds one request per
group, so a context that starts to wait after a younger one has reached the
allocator waits behind it.

The three shapes take 308,944, 171,049 and 20,303 states, and 44 s, 67 s
and 3 s on one thread with the liveness proof.

Some latencies stay fixed and shorter than in the RTL. A build writes its
tile in the cycle in which it reads the window, a count reaches the other
group after one cycle, and a release or mark reaches the allocator at
once. These make the hand-over check stricter than the design needs. The
engine's pipeline and its admission check on the command queues are left
out, and a queue is as deep as there are contexts, so it never fills. The
integer and half steps are one step. No shape has both four whole-buffer
contexts and three pages, and only the pacing shape lets the host hold
back packets, because each of these at once takes the run past five
minutes. The model has no faults (the link model covers them) and no row
changes.

Findings
~~~~~~~~

Each fix below is now part of this specification. The last column gives
the directed case that each counterexample needs. The top-level testbench
covers the cut CTU (``clock_stop_jobs``), both held packets
(``clock_stop_held``), CTUs freed out of order
(``ctu_overtake``), the lost credit (``drop_credit``), the lost status
record (``lost_status``), the page deadlock (the case
``page_contention``), the repeated result (``result_replay``), the numbers
kept through a transmit reset (``reset_transmit_end``) and a replay request
while the board drains (``replay_draining``).

.. list-table::
   :header-rows: 1

   * - Case
     - Counterexample
     - Fix
     - Testbench case
   * - Cut CTU freed early
     - The clock stops while a job packet is on the wire. The board closes
       the open CTU and frees it at once, so the credit reaches the host
       before the ``LINK_LOSS`` result that the marker after training
       produces, and the host counts the job as lost.
     - A CTU cut by a loss stays held until the jobs reported missing by
       the first marker after training are returned.
     - Stop the forwarded clock for 50 µs inside the last job packet of a
       CTU. Check that the ``LINK_LOSS`` result of that job (zero vectors)
       arrives before the credit record whose CTU total frees its CTU.
   * - Held job packet counted by the receiver
     - The clock stops while the last words of job 0's packet wait in the
       receiver's input stages. Core control closes the packet at the loss.
       When the clock returns, the receiver finishes it and counts job 0
       intact, core control takes that number as its own at the next link
       event, and job 0 is neither searched nor flagged.
     - Core control counts only the jobs that it took intact and uses the
       receiver's number only before its first jobs packet or event.
     - ``clock_stop_held`` (below), whose held job packet must come back
       ``LINK_LOSS`` although a status record after the restart names its
       last job. ``clock_stop_jobs`` meets the same case at seed 22.
   * - Held CTU end
     - As above, and CTU 0's end follows job 0's packet in the input
       stages. When the clock returns, core control takes the late CTU end
       and frees CTU 0 before job 0's ``LINK_LOSS`` result.
     - After the closing end and event, the receive queue drops every entry
       up to the receiver's own next event.
     - ``clock_stop_held``: stop the forwarded clock 7 idle words behind a
       CTU end whose job packet holds at least 4 jobs, with no idle words
       between packets, so that both CRC words are parsed after the
       restart. ``clock_stop`` meets the same case at seed 9.
   * - CTUs freed out of order
     - CTU 1 finishes first and frees group 1, which CTU 0 still reads. The
       host's next group goes to the slot of group 0, which is in use.
     - CTUs are freed in arrival order.
     - ``ctu_overtake``, on the case ``ctu_order``: a 128 by 128 job whose
       contexts run four passes fills CTU 0, and CTU 1's single 8 by 8 job
       stops after pass 2. CTU 1 must finish before CTU 0, the CTU total
       must not rise before the large job's result, and the host must take
       the slots of CTU 0's groups again only after CTU 0 is freed.
   * - Group freed early by a younger CTU
     - CTU 1 has ended and frees group 1, which its job does not read, while
       CTU 0 is still held. The host's next group goes to the slot of group
       0, which CTU 0's job still reads.
     - Only the oldest CTU held frees groups early.
     - No top-level case. The core bench checks at every credit record that
       no freed group can be read by a job still owed.
   * - Lost credit
     - The credit record that frees the last CTU is lost. The host waits
       for credit forever.
     - Running totals resent at least every 1,024 core cycles.
     - Delete the credit record that frees the last CTU from the result
       lanes. The host must see the totals within 8.5 µs and finish.
   * - Lost status record
     - A CRC error is followed by the loss of its status record. The board
       stays down and the host keeps sending into it.
     - The status record is repeated with cause 5 every 54.6 µs while the
       receiver is down.
     - Corrupt one packet's CRC and delete the status record that follows.
       A record with cause 5 must follow within 54.6 µs, and every job must
       come back.
   * - Page deadlock
     - A context keeps its target until the next one is built. Job 0 holds
       both group-0 pages (its pass-2 target) and waits for group 1 for pass
       3, while job 1 holds a group-1 page (its pass-1 target) and waits for
       group 0 for pass 2.
     - A context releases its pass target at the decision, before it waits
       for pages in the other group.
     - One random-access 128 by 128 job, whose three contexts each need all
       16 pages of a group, followed by a 16 by 16 job in the same CTU, on
       content where every pass moves (start vectors one sample off on a
       brightness ramp). Every context must reach pass 4 and both results
       must return within the latency bound.
   * - Whole buffer built ahead of its last read
     - Job 2's pass-1 target fills group 1's buffer. Once its quarter step
       is queued, the buffer goes to job 0's pass-3 target, and group 0
       builds that target at a tile per cycle, twice the rate of the
       quarter step's reads. It writes tile 0 in the cycle of the step's
       last read of it, and with 512 tiles it would pass the read.
     - The build of a handed-over buffer trails the marked step's tile
       count.
     - The groups' order check in the core bench, on every case. In
       ``page_contention`` the three contexts of the 128 by 128 job take
       each buffer from one another behind the marked reads.
   * - Marked buffer handed to a smaller target
     - Job 0's pass-1 target fills group 1's buffer, and job 1, whose CU
       needs one page, holds group 1's request when job 0's quarter step is
       marked. Given page 0, job 1's build, which does not trail, writes tile
       0 in the cycle of job 0's last read of it.
     - The allocator hands a marked buffer only to a request for a whole
       buffer. Smaller targets wait for free pages.
     - The groups' order check, on ``page_contention``, whose 16 by 16 CUs
       ask for pages while the 128 by 128 job holds the buffers. Whether
       one of them holds a group's request while a mark stands was not
       measured.
   * - Repeated result
     - The record of job 0 is lost and job 1's arrives. The host asks from
       number 0, and the board sends 0 and 1 again, so job 1 is answered
       twice.
     - The host discards a result whose sequence number it already has.
     - ``result_replay``: spoil one result record on the lanes. Its number
       must be found missing and requested, the result must come back once,
       and every repeat must be discarded.
   * - Lost result before a credit
     - After a clock loss the board flags job 0, which was never received,
       and that result is lost on the result link. The new epoch's credit
       frees the job's CTU, and no later result shows the host a gap.
     - A credit record carries the next result number, and is sent only
       when every lower number has been sent once.
     - ``result_replay`` checks the request, and the board bench checks the
       number in a credit record. A top-level case that loses the last
       result before a credit is not built.
   * - Numbers restarted by a transmit reset
     - Job 0's result is numbered 0 and cut on the wire by a transmit
       reset. The next credit names 0 as the next number, so the host
       cannot tell that a result is missing.
     - The numbers and the replay buffer are reset only with the board.
     - ``reset_transmit_end``: aim transmit resets at the end of result
       records. No result may arrive twice without a request, and every job
       must come back once.
   * - Replay request while draining
     - After a clock loss the host trains and waits for the new epoch, a
       flagged result is lost, and the host asks for it before the first
       credit of the new epoch. A board that takes only markers then is
       handed a packet it does not expect.
     - The board takes replay requests in every framed state, and the host
       may send them once link up has been reported.
     - ``replay_draining``, on the case ``page_contention``: stop the
       forwarded clock briefly inside CTU 1's last job packet while CTU 0's
       128 by 128 job runs, and spoil the first ``LINK_LOSS`` result on the
       result lanes. The request must end on the wire after link up and
       before the new epoch's first credit, the result must come back once,
       and the host must not train again.

The writers of the models also had to decide the following, which this
specification now states: a CRC error always causes a retrain, the
sequence number restarts after training, a new epoch starts only when no
old CTU is held and every job up to the marker's number is returned, the
host sends nothing but the marker between training and the new epoch's
first credit, the slot of a group follows from its header and not from a
count of received packets, the job accounting and the record queue survive
a core reset, and results of a CTU precede the credit that frees it. The
result numbers added that a result is numbered as it leaves the record
queue, that a replay request names the first result to send again and the
board sends every later one too, and that a replay takes turns with the
queue instead of holding it.
