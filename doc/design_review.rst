BCW search board design review
==============================

Each row is a fault that a review of the architecture showed with a
concrete failing case. Rows R1 to R11 come from the review of the first
structure against the requirements. Rows S1 to S4 come from the review of
the revised core structure and of the sizes derived in the BCW search board
specification. Rows S5 to S13 come from the review of a core with two
refinement groups at half sample rate, and rows S14 to S24 from the review
of the single refinement group that replaced it. Those two reviews read the
RTL, the specification and the benches, and ran the unit and smoke benches,
but derived the load figures by reading, not by measurement. Rows S25 and
S26 come from the first place and route of the whole design. Rows C1 to
C5 come from the review of the core with two full-rate groups and no exact
evaluation, and carry the measured figures. Rows W1 to W4 come from the
review of the 8-bit window store layout (56 block RAMs, 18-bit reads and
an edge bank per row bank), which read only the requirements, the plan and
the specification's window store section. Rows L1 to L12 are faults of
the link's loss, relock and reset handling, each shown by a case run on the
RTL of abf5f10, and rows L13 to L15 are ones shown on 9956101 and L16 one shown on 2676333. The reset order that
mends L1 to L4 changes the reset plan and has had no separate review. Rows that concern the exact
evaluation stay, marked as superseded. A row stays after its fix,
together with the test or run that shows the fix works.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A random-access 1080p60 stream of 64 by 4 CUs needs 252 window reads
       per CU (144 mover, 42 build, 42 exact, 24 for the pass-1 centre) in
       247 cycles, 102% of the read port. 16 by 16 CUs need 95%.
     - high
     - The pass-1 centre is evaluated from the first step's own reads by a
       fifth cost section. The port is budgeted per CU shape. The wide reads
       that this row first relied on were replaced under S1, and the new
       budget is row S4.
     - Full-length Verilator rate runs on 16 by 16 and 64 by 4 streams,
       reporting ``PORT_BUSY``
   * - R2
     - At a row start the first CTU of the new row brings 272 columns while
       the last CTU of the old row still holds 272 of the 400. Live columns
       are overwritten, or the core idles 83 µs per row (4.5% of a
       picture).
     - high
     - The board clamps column addresses at the picture edges, so the host
       sends each column once per row. Two CTUs at a row change need at
       most 18 groups, exactly the ring. Credits count groups.
     - Top-level case with vectors at the left and right edges across a
       CTU-row change, and a testbench assertion that no window write hits
       a slot of a held CTU
   * - R3
     - Pass 1 has no centre cost, so its tie rule and the stop rule are
       undefined for the host's vectors, and evaluating the centre
       separately costs 9.7% of the port.
     - medium
     - A fifth cost section in group 1 evaluates the host's vectors from the
       first step's reads.
     - Model and RTL agree job for job on flat, zero-motion content where
       no candidate beats the start
   * - R4
     - The exact interpolator is sized at its demand. Random-access 64 by 4
       CUs need 11.66 one-dimensional outputs per cycle per list against
       11.7.
     - high
     - Sized for 16 outputs per cycle per list (73% busy in the worst
       case), with multipliers for the large taps.
       Superseded: the exact evaluation was removed with the full-rate
       core (rows C1 to C5).
     - Rate run on 64 by 4 CUs with the evaluator's busy fraction reported
   * - R5
     - A receive-only reset clears the FIFO write pointer while the read
       pointer stays at 700, and 1,348 stale words are replayed. A pending
       toggle request runs after the reset. A core reset clears the job
       accounting, and up to 128 queued jobs vanish without a result.
     - high
     - The control domain sequences each domain reset and holds and
       releases both sides of every crossing together. Requests into a
       domain without a clock time out. The job accounting and the record
       queue are reset only with the board, and discarded jobs return
       ``CORE_RESET``.
     - Each domain reset alone in mid-traffic in the top-level testbench,
       with an SPI access and a link transfer in the first cycle after
       release
   * - R6
     - With the fallback image at address 0 it boots every time, and
       ``ecpmulti`` cannot build that layout.
     - high
     - Production image at 0, fallback at the sector-aligned golden address
       0x400000, jump in the last page, assembled with ``ecpmulti``.
     - A script that parses the flash image and checks both images and the
       jump. Booting on a board is not run.
   * - R7
     - A lost job descriptor is flagged only when a later packet shows the
       gap, at least 520 µs after the loss, or a picture later if an intra
       picture follows.
     - high
     - The board sends a link status record at once with the last job
       received intact, and every marker repeats the host's last issued
       job number.
     - Link fault injection in the top-level testbench, with every lost
       job reported within 500 µs
   * - R8
     - A 16 by 8 CU on a brightness ramp returns index 1, which the standard
       cannot signal for a CU under 256 samples. A stream of 8 by 8 CUs
       needs 107% of the port and 13 ready contexts per group against 8.
     - high
     - Jobs under 256 samples run index 0 alone. Groups interleave up to 16
       contexts. Descriptor and result rates are sized for 64-sample CUs.
     - Model and RTL agree on 8 by 8, 8 by 16 and 16 by 8 streams, and a
       rate run on 8 by 8 CUs
   * - R9
     - The search cost and the exact cost weigh rate 32 times apart. With
       lambda 8, a quarter-sample move that lowers the SAD by 1 and adds 2
       bits scores -32 + 16 in the search and -1 + 16 in the exact cost.
     - medium
     - The search cost's rate term is ``2 * LAMBDA * Rb`` on a distortion
       that is 32 times a SAD, so both costs rank a pair alike.
       Superseded: the exact evaluation was removed with the full-rate
       core (rows C1 to C5).
     - Model unit test of that pair of candidates
   * - R10
     - The bilinear stage needs 176 to 256 two-tap operations per cycle per
       group, so the image needs 58,000 to 68,000 LUTs, not 49,400.
     - high
     - Re-estimated at 58,000 (69%). A total above 50,700 is recorded
       against the requirement with its reason. The window store, a cost
       section and one refinement group are timed out of context first.
     - Out-of-context runs recorded in the run records
   * - R11
     - Low delay with 16 by 16 CUs at a row start: previous CTU (208 µs),
       row preload (83 µs) and the CTU itself (208 µs) give 499 µs before
       transmission.
     - high
     - Edge clamping removes the preload, and a CTU's jobs follow its data.
       The bound is derived per CU stream in the specification.
     - Full-length low-delay run reporting the longest time from a CTU's
       last job to its last result
   * - S1
     - The 15 by 11 window read does not fit. A 15-sample row at offset 1 in
       three-sample words touches 6 words, so 11 rows read 66 block RAMs at
       once. The alignment costs about 17,000 LUTs per list and the image
       about 89,000 LUTs on an 84,000-LUT device.
     - high
     - Each window is 64 banks (8 row banks by 8 word banks) read as 8 rows
       by 11 columns per cycle. Tiles are 8 by 4 or 4 by 8, and builds and
       exact fetches take several reads.
     - Out-of-context runs of the window store and of one refinement group,
       and the recomputed port budget (S4)
   * - S2
     - A lost credit is never recovered. A bit error on the result link or a
       transmit-only reset destroys a credit message, the host sees fewer
       free columns and CTU buffers, loading and searching alternate, and a
       second loss hangs the link. A core reset may lose the ownership of
       loaded columns.
     - high
     - Credits are running totals resent at least every 1,024 core cycles
       and on every change. A credit epoch restarts the totals after a
       relock or a core reset, once no old CTU is held, with every slot
       free on both sides.
     - Top-level scenario that drops a credit record, and the link protocol
       model (a lost credit deadlocks without the resend)
   * - S3
     - The core takes one 48-bit word per cycle, 120 M words per second,
       and writes one ring word per cycle per list. A random-access 1080p60
       stream of 8 by 8 CUs brings 125.7 M words per second (132.6 M with
       224 rows), and a column group brings 1.6 ring words per link word.
       The receive queue overflows.
     - high
     - The receive queue delivers up to two words per cycle, and the window
       write path writes a whole group row (8 ring words, one per word
       bank) per cycle. Open until the receive queue and the window write
       port change.
     - Full-length rate run at 1080p60 on 8 by 8 CUs with the receive
       queue's fill level reported, and a receive-queue overflow assertion
       in the top-level testbench
   * - S4
     - With the 8 by 11 read and exact fetches of 11 by 11 per 4 by 4
       outputs (2 reads per 16 samples), random-access 16 by 16, 64 by 4
       and 128 by 128 streams need 116.6% of the window port, and 4 by 64
       streams with two reads per 4 by 8 tile need 194%.
     - high
     - The exact evaluator reads the raw block of the whole CU, or of each
       16 by 16 block, once per list, and 4 by 8 tiles keep a row history.
       The worst case is then 98.4% (4 by 64) and 94.8% (64 by 4). The
       exact evaluator as written takes 18 reads per list for 64 by 4 CUs
       (99.6%). Open until it reaches the CU-block figure and the group
       reports its reads per CU.
       Superseded: the exact evaluation was removed with the full-rate
       core (rows C1 to C5).
     - Full-length rate runs on 16 by 16, 64 by 4 and 4 by 64 streams,
       reporting ``PORT_BUSY``
   * - S5
     - The half-rate core misses both required rates on every content. Its group needs
       about 40 cycles per wide tile and context, so random-access 1080p60
       streams of 16 by 16 CUs need 389% of the cycles.
     - high
     - None in this structure. Throughput is given as the slowest of group, window
       port and exact evaluator, and the miss is listed.
     - Full-length rate runs on 16 by 16 and 64 by 4 streams (8.09 M and 8.57 M cycles
       per picture against 2.0 M)
   * - S6
     - Result latency grows with the load. Low-delay 16 by 16 streams return results
       763 µs after the CTU's last job, 64 by 4 785 µs and random-access 128 by
       128 624 µs, against the 500 µs limit.
     - high
     - Open. Holding jobs back by a credit per CTU would bound the latency but not the
       rate.
     - Top-level regression (``latency-500us``) and the full-length runs
   * - S7
     - The plan gives no fit figure for the half-rate core, and two groups at half
       rate still need about 97,000 LUTs.
     - high
     - The two groups were merged into one that serves both sides.
     - Whole-design synthesis and place and route
   * - S8
     - An exact evaluator with 8 outputs per cycle per list is below the full-rate
       demand (146% for random-access 64 by 4 streams).
     - medium
     - None while the group sets the rate, which is slower still.
       Superseded: the exact evaluation was removed with the full-rate
       core (rows C1 to C5).
     - Exact evaluator smoke bench, cycles per command per shape
   * - S9
     - A half tile could be emitted after the window frame that it needs has been
       overwritten by the next read.
     - medium
     - The whole frame is latched at the completing read of a tile.
     - Group smoke bench and the half-tile assertion in the group
   * - S10
     - The drain of old CTUs after a relock is about 1.28 ms at the measured rate.
     - low
     - Restated in the specification. The total stays under 2 ms.
     - Top-level ``clock_stop`` scenario
   * - S11
     - The block RAM section still describes 8-row banks.
     - low
     - Rewritten for 4-row banks.
     - Document edit
   * - S12
     - With 224 rows the second half of an exact read at row 224 and above wraps past
       address 1,024.
     - low
     - None. The wrapped rows are never used by the evaluator.
     - Window store unit bench at 224 rows
   * - S13
     - The specification has no multiplier budget.
     - low
     - A multiplier line was added to the logic section.
     - Whole-design synthesis
   * - S14
     - The group smoke bench failed on several seeds after the preload of target
       buffers, because it forced the builder outputs from a loop variable.
     - low
     - The bench forces from module-level variables and keeps a search off a page
       until that page's build has returned. No RTL change.
     - Group smoke bench, seeds 1, 2, 3, 5 and 7
   * - S15
     - The group gives the exact evaluator the window port after each tile-walk read,
       not only in free slots, so exact reads add to the group cycles instead
       of overlapping them. 64 by 4 streams could reach 476% instead of 389%.
     - medium
     - Closed. The exact evaluator was removed, and each group now has its own
       window port, whose free cycles take only builds.
       Superseded: the exact evaluation was removed with the full-rate
       core (rows C1 to C5).
     - Full-length rate runs (1.76 M cycles per picture for both 64 by 4 and
       16 by 16, ``runs/rate-two-groups.md``)
   * - S16
     - A build starts fetching original tiles only when it becomes the current
       command, so each build waits four or more cycles (8 by 8 streams 156%
       instead of 130%).
     - low
     - Open. Fetch from the pending command.
     - Full-length rate run on 8 by 8 CUs (not run for this structure)
   * - S17
     - The buffer ownership model still has two group pipelines, so its results no
       longer cover the single group that takes both sides in turn.
     - medium
     - Closed. The model now has the current core: one group per list with
       its own window ring, pages, step walk and build walk, no exact
       evaluation, and the hand-over of a whole target buffer behind its
       marked last read. A new check requires that no target tile is built
       again before its last read, and taking out the trailing build or the
       whole-buffer-only grant brings that failure back.
     - Buffer ownership model, 72,819 states in about 100 s with no error,
       and both hand-over replays of ``make -C proto counterexamples``
       (``runs/ownership-model-2.md``). With the command path, variable
       delays and two contexts per whole-buffer job, the three shapes of
       ``make model`` (``runs/ownership-model-3.md``) and, with every part
       at once, ``make model-full``, 6,658,079 states with no error
       (``runs/ownership-model-full.md``)
   * - S18
     - The decision loop of about 24 cycles in the specification is stale. The group
       alone takes 35 cycles from the last read to its result, and one group
       now serves 32 contexts.
     - low
     - Restated in the specification (Groups, sections and contexts): about
       35 cycles in the group and 18 in core control, covered by 16 contexts
       per group for 256-sample CUs. Each group again serves only its own
       list.
     - Full-length rate runs with the behavioural groups counting the cycles
       in which a group has no step to walk (``runs/rate-two-groups.md``)
   * - S19
     - No assertion ties the tag pipeline's stage to the window store's 17-cycle
       latency, so a latency change would send blocks to the wrong slot without
       notice.
     - low
     - The group asserts that every returned block has exactly one read
       tag. A planted one-cycle shift of the tag was caught.
     - Group smoke bench with the assertion
   * - S20
     - In the second cycle of an exact read the group does not check that the request
       is still valid and unchanged. The evaluator holds it, but nothing checks
       this.
     - low
     - The group asserts that an exact request stays valid and unchanged
       across both halves.
       Superseded: the exact evaluation was removed with the full-rate
       core (rows C1 to C5).
     - Group smoke bench and core bench, with the assertion
   * - S21
     - Pages of a build and a search are disjoint and a build's writes land before its
       result, but no assertion checks either.
     - low
     - The target buffer asserts that no page of a list is read and written
       in one cycle. A planted fault, a page allocator that never marks pages
       used, made it fire in the core bench's ``page_contention`` case.
     - Group smoke bench, core bench and top-level regression with the
       assertion, which never fired
   * - S22
     - The assertion that no two half tiles meet in one cycle cannot fire, and a
       pass-1 centre on list 0 is dropped without a check.
     - low
     - The group asserts that list 0 never asks for the centre. The smoke
       bench had asked for it on both lists and now asks on list 1 only.
     - Lint and group smoke bench
   * - S23
     - Pictures narrower than 11 columns get wrong samples at the right edge of a
       block padded on both sides.
     - low
     - Pictures are at least 128 columns wide, so a block touches at most one
       edge, and the window store relies on that.
     - Window store unit bench at widths 128 to 143
   * - S24
     - The arbitration between the tile walk and the two exact lists is tested only
       with light exact traffic.
     - medium
     - Closed. The exact evaluator and its window reads were removed.
       Superseded: the exact evaluation was removed with the full-rate
       core (rows C1 to C5).
     - None needed
   * - S25
     - Core control hands work between its units in one cycle. The routed
       design's worst core path runs from the job store's block RAM through
       the context engine's job table, the launcher's context count and the
       record unit's credit back to the job store's read address, 19.7 ns
       against the 8.33 ns period, while every unit alone reaches 124 MHz or
       more.
     - high
     - Open. Every handshake between the core control units now leaves a
       register, and the groups' commands and results are registered at the
       context engine. Alone, every unit but core_rx and core_engine
       reaches 160 MHz on three seeds; core_rx reaches 146 to 162 MHz and
       core_engine 148 to 155 MHz, on routes between register copies. The
       receive queue's core side reaches 181 to 191 MHz. The design has
       not been routed since.
     - Out-of-context runs (``runs/ooc-core-control.md``,
       ``runs/ooc-core-control-2.md``, ``runs/receive-queue-read.md``),
       whole-design place and route (``runs/pnr-full-3.md``)
   * - S26
     - The window store's output stage and the exact evaluator's landing
       queues meet in one block of the die, where router2 cannot clear the
       last overused wires and diverges on every seed.
     - medium
     - Routed with router1 instead. The exact evaluator and its landing
       queues were since removed, and router2 was not yet tried on the new
       core.
       Superseded: the exact evaluation was removed with the full-rate
       core (rows C1 to C5).
     - Whole-design place and route (``runs/pnr-full-3.md``)
   * - C1
     - Target builds did not fit the shared bilinear stage. A build needs 32
       outputs of one phase, and every busy cycle already used 56, 76 or 64
       of the stage's 80, so builds took idle cycles only: 10 cycles per
       tile and context, 97% of the random-access 16 by 16 budget.
     - high
     - Each group's target builder has its own 32-output bilinear stage and
       takes the window port's free cycles, which include every quarter
       step's second cycle. With the RTL groups a random-access 16 by 16
       stream takes 87.9% of the budget, with the groups busy 63.8% and
       71.8% and the ports 65.9% and 69.8% of it.
     - Full-length random-access runs on 16 by 16 and 64 by 4 streams
       (``runs/rate-two-groups.md``)
   * - C2
     - A 128 by 128 CU fills its group's target buffer, so the next target
       waits for the pass's decision and is built while the group that needs
       it idles. With two full-rate groups, a random-access 1080p60 stream of
       128 by 128 CUs took 2.39 M cycles per picture against 2.0 M (120%),
       with both groups starved in 40% to 48% of the cycles.
     - high
     - Fixed for streams whose vectors stay near the CU. A whole buffer is
       handed over behind the quarter step of the pass that holds it, and
       the next context's build trails that step tile by tile, held by a
       count of the tiles it has read that crosses between the groups. Step
       results may pass build results, and group 0 pauses an integer or
       half step while a whole-buffer build can read. That gave 2.08 M
       cycles (104%), set by the two CTUs on the board: the next CTU's last
       column groups followed the oldest CTU's results by about 10,000
       cycles. The oldest CTU now frees the groups left of every read of its
       jobs as soon as it has ended, and group 1 no longer pauses. The
       stream takes 1.97 M cycles (98.4%) at either sample width. A stream
       of 128 by 128 CUs whose vectors point far left frees nothing early,
       and without the early release the same stream took 2.12 M cycles
       with group 1 not pausing. A stream panning right by 63.75 samples a
       picture, with list 0 at the window's left limit, takes 2.14 M cycles
       (107.1%), and one at half that pan 2.08 M. A release bound for each
       list took them to 2.03 M and 2.01 M in a trial that is not in the
       RTL.
     - Full-length rate runs on all twelve streams at both sample widths
       (``runs/rate-128-cus.md``), the groups' simulation check that a tile
       is built only after its last read, seen to fail on two planted
       faults, and the core bench's check of every freed group against the
       jobs still owed, seen to fail on a planted fault, and the panning
       streams at both widths (``runs/rate-128-left.md``)
   * - C3
     - Dividing the target by the moving weight made a cost depend on the
       pass's rounding. A uniform CU at index 1 (O = 101, B0 = 400, B1 =
       404) carried 3,200 into pass 2 for a centre that costs 3,072, so a
       vector 96 worse could win, and index 0 could be returned over a
       cheaper index 1.
     - medium
     - No division. Each bilinear output is weighted once by the moving
       list's weight and shared by the candidates of its phase, and the
       cost definition is unchanged, so the carried centre cost is exact.
     - Model test ``test_carried_centre`` (every weight, both lists, both
       sample widths, the uniform case above and random content) and the
       core bench's agreement job for job
   * - C4
     - The LUT figures of the bilinear stage and the cost section had no
       basis. Derived from operator counts, the image needs about 64,700
       LUTs at 10-bit samples and 56,200 at 8-bit, against about 57,000 at
       80% of the logic cells.
     - high
     - Open. The redesign that the plan asks for when neither width fits
       was made in every unit without changing the behaviour of any cycle,
       the 8-bit window store's layout being reviewed (rows W1 to W4). The
       8-bit build now takes 59,157 LUTs and packs to 73.2% of the logic
       cells, within the 80% line, while the 10-bit build (69,916 LUTs and 86.2%
       of the logic cells on 96bc4c0) needs 229 of the 208 block RAMs. It is
       placed, with estimates of 46 to 80 MHz for the core clock, and does
       not route after four approaches (cell cuts, placer and router
       settings, compact window store plans, reset nets on globals):
       router1 still had 103,803 of 317,000 arcs left after 254 minutes on
       the best run and router2 turns or stalls above 60,000 overused
       wires. Out of context the groups route at 122 to 155 MHz on the
       seeds of the current tree, against 160 MHz.
     - Out-of-context runs of one group at both widths
       (``runs/ooc-full-rate-group.md``), whole-design synthesis
       (``runs/synth-full-5.md``, ``runs/fit-registers-and-ram.md``,
       ``runs/fit-cut-cells.md``) and place and route
       (``runs/pnr-full-4.md``, ``runs/pnr-full-6.md``,
       ``runs/pnr-full-7.md``, ``runs/pnr-full-8.md``,
       ``runs/pnr-full-9.md``), the groups routed out of context
       (``runs/ooc-group-routed.md``, ``runs/ooc-group-160.md``)
   * - C5
     - A random-access picture whose references all precede it may use five
       indices, which needs 130% of the group cycles at 1080p60.
     - medium
     - The host names the index set, and random-access streams use indices 0
       to 2. A five-index picture is searched correctly and measured 2.78 M
       cycles against 2.0 M (139%), so the board falls 6.5 ms behind during
       that picture and recovers over the next three (specification,
       Throughput). Its longest wait from a CTU's last job stays 327 µs,
       because credits hold the host back.
     - Full-length run of the five-index picture (``runs/rate-two-groups.md``)
   * - C6
     - The early release of column groups frees the group of a row's last
       column while the row's last CTU still reads it. In a 1920 by 136
       picture, CTU 14 of row 0 holds one 16 by 16 job at column 1904 with
       both start vectors at 96 quarter samples, so its bound is column 1920
       and groups 71 to 79 are freed at its end, 1,104 cycles before its
       result, while every read of the job clamps to column 1919 in group
       79. Only the two-CTU credit limit kept the host from writing that
       slot, and the benches' checks used the unclamped column.
     - high
     - The last CTU of a row keeps the row's last group until its results.
       The benches' checks hold the reach to the picture's last column
       (specification, Credits and sending order).
     - Core bench case ``edge_clamp_release``, whose freed-group check fails
       on the earlier RTL (group 79 freed while job 14 reads column 1919)
       and passes with the fix (``runs/rate-128-cus.md``)
   * - C7
     - The interface gave the early release's rule without the limits that
       the board applies (each vector held to 9 bits, nothing at or beyond
       the next CTU's first group, the last group of a row kept), so a
       checker written from it would flag correct credits, for example CTU
       5 with one 8 by 8 job at column 640 and a vector of 600 quarter
       samples, where the interface frees up to group 31 and the board up
       to group 28.
     - low
     - The interface says only that groups no read reaches may be freed
       early, in sending order, and the specification keeps the rule.
     - None, a document change
   * - W1
     - A block near the right picture edge reads ring columns past the last
       column, and these can lie in the slot that takes the next CTU row's
       first group. With a 1920-column picture at ring offset 0, column 1919
       is ring column 191, and a block at ``rd_x`` 1915 reads ring columns
       up to 207 while slot 8 is written with the next row's columns 0 to
       23. The specification said that reads and writes never meet.
     - low
     - The specification now says that they meet only on columns outside
       the picture, whose words the edge sample replaces, and that the edge
       sample's own word never meets a write at either width.
     - The store's simulation check that no read takes a sample from a word
       written at its block RAM read edge, seen to fire on two planted
       faults. Core bench case ``right_edge_next_row``, in which 5 reads at
       10-bit samples and 6 at 8-bit meet the next row's first group and
       every result matches the model, and the unit bench's edge reads,
       which meet a write 158 to 203 times per build
       (``runs/window-review-cases.md``)
   * - W2
     - One ``pic_width`` serves every read while a group may hold jobs of
       two pictures. After a change from 1920 to 192 columns, an old block
       at ``rd_x`` 1915 needs the clamp at 1919 and a new block at 185 the
       clamp at 191.
     - low
     - None needed. Core control holds a change of picture width until no
       job is in flight (specification, Groups, sections and contexts).
     - The core's simulation check that ``pic_width`` holds while a job of
       another width or a group's result is outstanding, seen to fire on a
       planted fault. The core bench runs ``narrow_picture`` (192 columns)
       and ``right_edge_next_row`` (1920 columns) as one stream, whose first
       wide job waits 3,132 cycles, and every result matches the model at
       both widths. The change from 1920 to 192 columns is not run
       (``runs/window-review-cases.md``)
   * - W3
     - The units of the plan give 178 block RAMs at 8 bits, and the
       specification states 190 of 208.
     - low
     - None needed. 190 is the count of the synthesized netlist, and the
       plan's unit figures are estimates. The groups' step result queues
       take 10 block RAMs that the plan does not list, and core control
       takes 31 against the plan's 29.
     - Whole-design synthesis (``runs/fit-cut-cells.md``)
   * - W4
     - The specification gave 936 block RAM read bits at 8 bits, which
       assumes 9-bit reads of the edge banks, while they are read 18 bits
       wide.
     - low
     - Corrected to 1,008 (56 banks of 18 bits).
     - Specification, Window store
   * - L1
     - The forwarded clock stops, a receive reset is written 25 µs later
       and the clock returns after 30 µs more. The receive queue's read side
       leaves reset on its own and reads old entries again: the new epoch's
       credit records count 12 jobs for 6 sent, and job 0 comes back twice.
     - high
     - The receive word domain's far sides are closed before its reset and
       held until it reports leaving it (specification, Resets).
     - Top-level scenario ``reset_receive_clock_away``, failing on abf5f10
       (``runs/receive-reset-order.md``)
   * - L2
     - A board reset with the host's clock stopped sends a link up record
       of the earlier stream from the event queue, and from an all-ones
       power-up state status records with old job numbers.
     - high
     - As L1, for the event queue, the snapshot and the lane delay
       handshakes after the board reset.
     - Top-level scenarios ``reset_board_clock_stopped`` and
       ``reset_board_power_up``, failing on abf5f10
   * - L3
     - After a reset taken with the clock away, the clock watch takes its
       frozen input for an edge and reports a second clock loss.
     - medium
     - The watch counts an edge only between two samples taken after its
       own reset.
     - Top-level scenarios ``clock_watch_reset`` and ``clock_watch_board``,
       failing on abf5f10
   * - L4
     - A core reset asserted through a reset synchronizer's preset gates the
       record queue's write enable at a time unrelated to the core clock, so
       a record can be written in part or counted as taken when it was not.
       The transmit and receive queue resets do the same to the queue's read
       side and to ``core_rx``.
     - high
     - The transmit, core and receive queue resets are asserted on their own
       clocks. The receive word reset follows the close and the hold.
     - ``tools/cdc_check.py`` traces reset assertions: 1,148 inputs outside
       their resets on abf5f10, none on 5f2d952, and three planted faults in
       its self-test (``runs/crossing-reset-assertions.md``)
   * - L5
     - After a CRC error the receiver stays framed, parses the host's
       training as packets, loses framing and restarts lane training on a
       stale lock, and the link stays down with no status record.
     - high
     - A CRC error sends the lanes back to training at once, a lane search
       ends only on fresh locks, and every framing loss before link up is
       reported.
     - Top-level scenario ``relock_crc_error``, failing on abf5f10
       (``runs/relock-link-faults.md``)
   * - L6
     - The second marker after training has one bit wrong. The framer goes
       back to lane training with no status record, and the link stays down.
     - high
     - As L5, and the retrain request repeats until link up.
     - Top-level scenario ``relock_marker_error``, failing on abf5f10
   * - L7
     - A retrain request through ``CONTROL``, or a packet sent with no
       credit, leaves the receiver framed, so the host's training draws a
       second status record and a second count.
     - medium
     - Both send the receiver back to training through a request and
       acknowledge crossing into the receive word domain.
     - Top-level scenarios ``relock_retrain_request``, ``credit_violation``
       and ``credit_violation_held`` with their counts, failing on f6a9130
       (``runs/relock-control-halt.md``)
   * - L8
     - A picture start lost to a CRC error leaves the next picture's jobs
       searched with the previous picture's mode, unflagged.
     - high
     - The board keeps no picture start from one epoch to the next, the jobs
       of a CTU sent before the epoch's picture start come back
       ``LINK_LOSS``, and the host sends the picture start again on resume.
     - Top-level scenarios ``picture_start_missed`` and
       ``picture_start_crc``, failing on abf5f10 (``runs/picture-start-epoch.md``)
   * - L9
     - A column group numbered one above the next expected is taken with no
       status record.
     - medium
     - The parser handles it as a CRC error.
     - Top-level scenario ``group_order``, failing on abf5f10
   * - L10
     - A refused replay request and the repeated retrain request leave
       ``IRQ_STATUS`` bit 0 clear.
     - low
     - The transmitter's pulse at the end of every status record sets it.
     - Top-level scenario ``status_interrupt`` and board bench checks,
       failing on abf5f10 (``runs/link-status-reporting.md``)
   * - L11
     - A packet sent with no credit is not counted in ``FRAMING_LOSSES``.
     - low
     - Core control's credit violation is counted there.
     - Top-level scenario ``credit_violation_held``, failing on abf5f10
   * - L12
     - A credit record picked in the cycle between the totals' restart and
       the epoch's step carries the old epoch with zero totals.
     - low
     - The epoch steps in the cycle that clears the totals.
     - Core bench run ``--aim-restart-credit`` at both widths, failing on
       abf5f10 (``runs/picture-start-and-link-report-tests.md``)
   * - L13
     - The host resumes a 256-column picture without its picture start
       after a 128-column one. Its CTUs free their groups by the old width,
       so a credit covers a group of list 1 that was never sent and frees
       the next picture's first group of list 0 before its CTU. After a
       640-column picture six groups of each list stay held for the rest of
       the epoch.
     - high
     - A CTU taken before the epoch's picture start frees by count every
       group received before its samples, and the groups received after
       the last such CTU are freed once none is held.
     - Core bench runs ``--resume-without-picture`` after
       ``resume_before_narrow`` and ``resume_before_wide``, and top-level
       scenarios ``resume_without_picture_narrow``,
       ``resume_without_picture_wide`` and ``resume_without_picture_long``,
       all failing on 9956101 (``runs/picture-start-credits.md``,
       ``runs/picture-start-credit-tests.md``)
   * - L14
     - After a board reset with the forwarded clock running, the lanes
       align on the host's training before the control side restarts the
       receive gearing. The restart moves every word boundary by two bits,
       the host's first marker is misread and the link comes up only after
       a second training, with one framing loss counted.
     - medium
     - The lanes stay in search from the control side's reset or a clock
       loss until 32 control cycles after the gearing restart.
     - Top-level scenario ``reset_board_training`` at seeds 1 to 3 and both
       widths, failing on 9956101 (``runs/reset-training-phases.md``,
       ``runs/gearing-restart-alignment.md``)
   * - L15
     - A receive reset that cuts a job packet after core control has taken
       some of its jobs leaves those jobs tentative in the job store. They
       come back ``LINK_LOSS`` at the relock, and the next job packet's
       commit takes them too, so they are searched and returned a second
       time, and their returns free the next CTU ahead of its results.
     - high
     - Core control closes a packet still open at any link event as a bad
       end does, and the job store drops its jobs.
     - Top-level scenario ``reset_receive_cut_jobs``, failing on 6a9e12b
       at seeds 1 to 6 at both widths, ``reset_receive_close``, failing
       at seeds 2, 4, 6 and 7 on b3b5571, and core_rx's simulation checks
       of the tentative jobs (``runs/receive-reset-cut-packet.md``)
   * - L16
     - A loss while core control drains the old epoch after a relock's link
       up does not hold the new epoch back, because no link event is read
       during the drain. The new epoch's first credit record can arrive
       while the link is down again, or after the link up record of the
       next training, which then starts a second epoch after the host has
       resumed.
     - medium
     - A drain that ends with a loss waiting in front, or after a reset of
       the receive queue before the queue offers an entry, ends without
       the new epoch, which waits for the next link up. A receive reset
       whose write ends as the drain ends can still let the epoch start,
       and the interface says what the host then sees.
     - Top-level scenarios ``relock_drain_loss`` and
       ``reset_receive_in_training``, failing on 48b4d22
       (``runs/receive-reset-in-training.md``,
       ``runs/drain-loss-epoch.md``)
