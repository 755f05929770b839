Timing budgets and sign-off
===========================

The board runs seven clocks. One EHXPLLL turns the 25 MHz oscillator into
the transmit, core and control clocks, and the forwarded receive clock
drives its own edge and word clocks without a PLL. nextpnr-ecp5 times every
path inside a clock. The paths between clocks are closed by synchronizers,
and the checks in this guide prove their structure and bound their routed
delays. The external interfaces are closed by the budgets below, in which
every figure that no document gives is marked *assumed*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (net)
     - Source
     - Frequency
     - Constraint
   * - ``osc_25m``
     - Oscillator pin, bank 3
     - 25 MHz
     - ``FREQUENCY PORT``
   * - ``rx_clk`` (receive edge)
     - Forwarded clock pin, ECLKSYNCB
     - 300 MHz
     - ``FREQUENCY PORT``
   * - ``rx_word_clk``
     - CLKDIVF of the receive edge clock
     - 150 MHz
     - ``FREQUENCY NET``
   * - ``transmitter.tx_edge_clk``
     - PLL CLKOP, ECLKSYNCB
     - 300 MHz
     - ``FREQUENCY NET``
   * - ``transmitter.tx_clock_edge_clk``
     - PLL CLKOS, ECLKSYNCB, a quarter period after CLKOP
     - 300 MHz
     - ``FREQUENCY NET``
   * - ``tx_word_clk``
     - CLKDIVF of the transmit edge clock
     - 150 MHz
     - ``FREQUENCY NET``
   * - ``core_clk``
     - PLL CLKOS3 (VCO 600 MHz divided by 5)
     - 120 MHz
     - ``FREQUENCY NET``
   * - ``control_clk``
     - PLL CLKOS2 (VCO 600 MHz divided by 12)
     - 50 MHz
     - ``FREQUENCY NET``

Each word clock is divided from its edge clock, so the two are related and
the IDDRX2F and ODDRX2F gearing handles the transfer between them. Every
other pair of clocks is treated as asynchronous, including the core and
control clocks, although both come from the same VCO.

External interfaces
-------------------

Receive link
~~~~~~~~~~~~

Twelve LVDS25 lanes run at 600 Mb/s double data rate on the 300 MHz
forwarded clock, so the unit interval (UI) is 1,667 ps. Training steps each
lane's DELAYF until the lane is bit-aligned, which removes the static skew
between the lane and the clock. Only the dynamic terms and the sampling
window then count against the UI.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Unit interval
     - 1,667 ps
     - 600 Mb/s
   * - IDDRX2F setup plus hold at the pin
     - 640 ps (320 ps each)
     - ECP5 and ECP5-5G High-Speed I/O Interface, section Receive Centered
       Interface, example for GDDRX2_RX.ECLK.Centered at 400 MHz
   * - Host transmit jitter, peak to peak
     - 100 ps
     - *assumed*
   * - Forwarded clock jitter, peak to peak
     - 50 ps
     - *assumed*
   * - DELAYF quantization, half a step on each side
     - 25 ps
     - *assumed* step of 25 ps
   * - Drift of the trained delay with voltage and temperature
     - 100 ps
     - *assumed*, no retraining until a loss
   * - Remaining margin
     - 752 ps (376 ps on each side of the sample point)
     - difference

Static skew must stay within the delay range so that training can place the
sample anywhere in a bit. The range is 128 steps (the 7-bit lane delay of
the receiver), so 3,200 ps with the assumed step, against a need of one UI
(1,667 ps). Host lane-to-lane skew (*assumed* 300 ps) and board trace skew
(*assumed* 50 ps after length matching) are static and are removed by the
same training. Skew of whole words between lanes is handled by the word
alignment of the receiver, which tolerates three link words. The
setup-and-hold figure comes from the technical note's example, which points
to the family data sheet, section External Switching Characteristics, for
the current tSU_GDDRX2 and tHO_GDDRX2. You must confirm it there before the
board is released.

Transmit link
~~~~~~~~~~~~~

Two LVDS25 lanes and a clock leave bank 3 at 600 Mb/s. The clock lane is
serialized from CLKOS, which the PLL places half a VCO period (833 ps, half
a UI) after CLKOP, so the forwarded clock edge sits in the centre of the
data eye.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Half a unit interval, centre to edge
     - 833 ps
     - 600 Mb/s
   * - ODDRX2F data to clock skew at the pins
     - 160 ps
     - ECP5 and ECP5-5G High-Speed I/O Interface, section Transmit Aligned
       Interfaces, example for GDDRX2_TX.Aligned at 400 MHz
   * - PLL output jitter, half of peak to peak
     - 50 ps
     - *assumed*
   * - Board trace skew
     - 50 ps
     - *assumed*
   * - Host receiver setup or hold
     - 200 ps
     - *assumed*
   * - Remaining margin on each side
     - 373 ps
     - difference

SPI register bus
~~~~~~~~~~~~~~~~

``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` each pass two registers in the
50 MHz control domain, and the slave acts on the rising edge of the
synchronized clock. At 10 MHz there are 5 control samples per SPI period.

.. list-table::
   :header-rows: 1

   * - Check
     - Requirement
     - Value
   * - SPI clock high and low time
     - At least 2 control periods (40 ns), so every edge is seen
     - 50 ns at 10 MHz with a 50% duty cycle (*assumed* duty cycle)
   * - MOSI sample point
     - MOSI stable while the two synchronizers can disagree by one control
       period (20 ns) and the pin routes differ (0.6 ns routed)
     - The master changes MOSI on the falling edge, 50 ns from the sampled
       rising edge, so 28 ns of margin remains on each side with an
       *assumed* master clock-to-output of 1 ns
   * - MISO valid at the master
     - ``spi_miso`` changes at most 60 ns after a rising ``spi_sclk``
       (3 control periods)
     - 40 ns before the next rising edge, less the output buffer and board
       (*assumed* 10 ns together), so 30 ns against an *assumed* master
       setup of 10 ns
   * - Pin to first register, routed, with the input buffer
     - One control period
     - 4.96 to 5.49 ns in the bring-up run

Oscillator and PLL
~~~~~~~~~~~~~~~~~~

The 25 MHz oscillator enters on LRC_GPLL0T_IN as LVCMOS25. The PLL runs
with CLKI_DIV 1, so the phase detector also runs at 25 MHz, and the VCO at
600 MHz. The oscillator's frequency tolerance (*assumed* 50 ppm) moves every
derived clock by the same ratio and uses none of the timing margin, because
each constraint carries more than 1% of slack. Its jitter (*assumed* 50 ps
peak to peak) is filtered by the PLL and is part of the PLL output jitter in
the transmit budget.

Reset pin
~~~~~~~~~

``rst_n`` is asynchronous. It is combined with the PLL lock and asserts the
board reset of every domain through a three-stage reset synchronizer, and
each domain leaves it on the third edge of its own clock. The transmit and
core domain resets follow on their next clock edge. The board
controller must hold ``rst_n`` low for at least 1 µs (*assumed*), far above
the 567 ps minimum reset pulse of a slice register in the timing database.
A shorter glitch is not filtered.

Clock crossings
---------------

The structural check finds every register whose input depends on a
register of another clock and accepts it only as one of the methods below.
The routed report then bounds the delay of each crossing after placement.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Path
     - Method
     - Routed bound
   * - Receive word
     - Core
     - Receive queue
     - Asynchronous FIFO, Gray pointers into two-flop synchronizers
     - Pointer paths within the shorter of the two periods (6.67 ns), plus
       the spread of the launch clock
   * - Core
     - Transmit word
     - Record queue
     - Asynchronous FIFO, Gray pointers
     - As above
   * - Receive word
     - Control
     - Link events and replay requests
     - Asynchronous FIFO, Gray pointers, cleared only with the board
     - As above
   * - Any
     - Any
     - FIFO memory to the read register
     - Read only after the write pointer has passed its synchronizer
     - Two read clock periods
   * - Control, core, transmit word, receive word
     - Each other
     - Parameter commit, counter snapshots, status records, receive
       snapshot, replay requests (control to transmit word), clock loss
       with its job numbers (control to core), halt after a retrain request
       or a packet sent with no credit (control to receive word)
     - Request and acknowledge toggle (``toggle_handshake``), held data
       captured only under the handshake's own request
     - Toggle bits one destination period, held data two
   * - Control
     - Core, receive word
     - Core enable, clock loss, receive gearing wait
     - Two-flop synchronizer, toggle pulse
     - One destination period
   * - Receive and transmit word
     - Control
     - Clock activity, sent and flagged pulses
     - Two-flop synchronizer, toggle pulse
     - One destination period
   * - PLL lock, transmit word, receive word
     - Control
     - Board status bits
     - Independent level bits, one five-bit two-flop synchronizer
     - 20 ns
   * - Control
     - Transmit word
     - Retrain flag of a status record
     - Captured under the status record's request toggle
     - 13.3 ns
   * - Control
     - Receive word
     - Lane delay load (lane, value)
     - ``toggle_handshake``, completion returned by a snapshot
     - 13.3 ns
   * - Control
     - Receive and transmit gearing
     - CLKDIVF, IDDRX2F and ODDRX2F reset
     - Released while ECLKSYNCB STOP holds the edge clock, at least 4
       control periods before the clock restarts
     - 20 ns
   * - SPI pins
     - Control
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - ``sync_bit`` two-flop synchronizers
     - 20 ns
   * - ``rst_n``, PLL lock
     - Every domain
     - Board reset
     - Asynchronous assertion, release through ``reset_sync``
     - One period of the receiving clock
   * - Control
     - Receive word
     - Receive domain reset
     - Asynchronous assertion after the close, release through
       ``reset_sync``
     - One word period
   * - Control
     - Core, transmit word, receive word
     - Core and transmit domain resets, reset of the receive queue's read
       side, close of the receive word domain
     - ``sync_bit`` two-flop synchronizers, into a reset register
       (``domain_reset_sync``) for the resets
     - One destination period
   * - Receive word, transmit word, core
     - Control
     - Reset reports
     - ``sync_bit`` two-flop synchronizers
     - One control period

The named exceptions (board status bits and the receive and transmit
gearing resets) are listed in ``tools/cdc_rules.py`` with the registers they
cover. An exception that no longer matches anything is reported, so the list
cannot grow stale unnoticed. The SPI pins now pass through the library's
``sync_bit`` and the retrain flag is captured under its own request, so
neither needs an exception.

The DELAYF controls (``LOADN``, ``MOVE`` and ``DIRECTION``) are driven from
the receive word domain. A lane delay load travels from the control domain
through ``toggle_handshake``, and the control domain sees it finish through
a snapshot, so no control-domain register reaches the delay line.

Running the checks
------------------

Run the checks from the repository root after synthesis and after place and
route. Synthesis keeps some modules whole, and the crossing check reads
single cells, so flatten the netlist for it first. ``flow/pnr.sh`` writes
the routed dump through a hook script that nextpnr runs after routing.

.. code-block:: sh

   yosys -q -p "read_json build/synth/bcw_top.json; hierarchy -top bcw_top
       setattr -mod -unset keep_hierarchy; flatten -noscopeinfo
       write_json build/synth/bcw_top_flat.json"
   python3 tools/cdc_check.py build/synth/bcw_top_flat.json -D BCW_WINDOW_ROWS=208 \
       --json build/synth/crossings.json
   flow/pnr.sh 1
   python3 tools/cdc_report.py build/synth/crossings.json build/pnr/seed1/route.json \
       build/pnr/seed1/report.json build/pnr/seed1/nextpnr.log
   python3 tools/hold_check.py build/pnr/seed1/route.json
   python3 tools/signoff_selftest.py

.. list-table::
   :header-rows: 1

   * - Tool
     - Passes when
     - Fails on
   * - ``cdc_check.py``
     - Every crossing input is a synchronizer first stage, FIFO memory
       data, handshake-held data under its own request, or a listed
       exception, and every reset assertion stays inside its reset
       (specification, Clock crossings)
     - Any other crossing, logic in front of a synchronizer, a first stage
       that drives more than its second stage, a multi-bit synchronizer
       without Gray-coded sources, a reset assertion that reaches a register
       or RAM port of another reset, an unknown cell or an undriven clock
   * - ``cdc_report.py``
     - Every crossing has a routed path within its bound, every clock pair
       that nextpnr reports ends at a listed crossing, and nextpnr's delay
       of that path is not above this report's
     - A delay over its bound, a crossing with no routed path or no bound,
       a missing cell or timing entry
   * - ``hold_check.py``
     - Never (see Hold)
     - Always, after printing the estimated margins
   * - ``signoff_selftest.py``
     - The checks pass a clean two-clock design and fail each planted
       fault
     - A check that passes a fault or fails the clean design

The self-test plants four faults in a small design with two clocks: a
register that samples the other clock directly, a bus captured under a
synchronized flag without a handshake, an AND gate in front of a
synchronizer and a binary count through one multi-bit synchronizer. It
also feeds the routed report a bound of 0.05 ns and a crossing list with the
crossings into one clock removed. Each must fail, and the clean design must
pass.

Routed delays are maxima. A crossing's delay is the launch register's
clock-to-output plus every routed net and the slowest cell arc on the way,
taken from the speed grade 8 timing database. A Gray pointer group adds the
spread of its launch clock arrivals. The edge clock nets into the gearing
cells use dedicated routing that the dump cannot follow, so the edge to word
clock relation inside the IOLOGIC is not reported by these tools.

Hold
----

nextpnr-ecp5 reports no hold analysis, and the hold check cannot be made
sound with the data available, so ``hold_check.py`` reports *unchecked* and
fails. It still prints the estimated margin of every same-clock register
path and of every transfer between the gearing cells and the fabric, which
shows gross faults. The reasons are these:

* Lattice's timing analysis checks hold at the minimum (M) speed grade, a
  separate fast corner (Lattice answer database, "What are the different
  factors that affect device speed, temperature and voltage selection during
  software timing analysis?"). The Project Trellis timing database that
  nextpnr uses holds only grades 6, 7 and 8, so no fast-corner delay exists.
* The routing delays are per-class least-squares fits to delays that the
  vendor tool reported for sample designs (Project Trellis, timing solver).
  A fit is not a lower bound. Some classes fit to zero, and in one class the
  fitted minimum exceeds the maximum (``f_to_span0vt``, 131.7 ps against
  113.7 ps).
* The global clock network is modelled with 50 to 134 ps per sink, so the
  clock skew that a hold check must add is not characterized.
* The slice register's data setup is 0 ps and its hold 213 to 232 ps in the
  database, a pairing that suggests a sign convention of the source data
  rather than silicon values. The same 0 ps setup is used by nextpnr's own
  setup analysis.

On the bring-up build (board, link and a placeholder core) the estimate
gives a worst margin of 0.349 ns in every domain over 7,635 paths, with 71
paths undecided because they start at block RAM or the PLL, which have no
minimum-delay model. Hold therefore stays on the known-issues list until a
minimum-delay model of the device exists.
