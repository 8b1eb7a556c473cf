Ginan-PRD interface
===================

Ginan-PRD receives the subcarriers of four antennas from the front-end FFT, correlates each repetition of a PRACH occasion with up to sixteen Zadoff-Chu roots and sends one report for each accepted preamble and one at the end of each occasion.
This page specifies what is seen at the ports and in the registers.
The arithmetic behind the reports is in the specification (section "Arithmetic").
It describes release 1.5. Release 1.4 behaves at its ports and registers as it does, except that a share completed up to 255 cycles after the next opening counts at once, and an opening can take a half whose repetition waits or is being processed (see "Repetitions and errors"). Releases 1.1 to 1.3.1 differ also in that each antenna switches its buffer half at its own starts, so that after a fault on an antenna's starts that antenna can feed its data of another repetition, and releases 1.1 to 1.3 send 0 in bit 38 of the end report (see "Refused arms in the end report"). Release 1.0.1 differs also at the end of an occasion, as "Repetitions and errors" states.

Top-level ports
---------------

All core ports are sampled or driven on the rising edge of ``clk``, the ring ports on the rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 138.24 MHz (7.2338 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``ant<a>_valid``
     - in
     - 1
     - ``clk``
     - Subcarrier of antenna a (0 to 3) present this cycle
   * - ``ant<a>_start``
     - in
     - 1
     - ``clk``
     - First subcarrier of a repetition, qualified by ``ant<a>_valid``
   * - ``ant<a>_data``
     - in
     - 20
     - ``clk``
     - I in [19:10], Q in [9:0], two's complement
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - Report present. ``rpt_valid`` and ``rpt_data`` hold until the report is taken, except in a core reset.
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - Report taken in any cycle where ``rpt_valid`` and ``rpt_ready`` are both high
   * - ``rpt_data``
     - out
     - 48
     - ``clk``
     - Report word, see "Reports"
   * - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, released through its own synchronizer
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - High on every byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - High on every byte of a frame
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode, 0 in functional mode; bypasses the reset synchronizers and opens every clock gate's test enable
   * - ``scan_in``
     - in
     - 20
     - 
     - Scan chain inputs: [4k+3:4k] partition k, [18:16] top core chains, [19] ring chain
   * - ``scan_out``
     - out
     - 20
     - 
     - Scan chain outputs, same assignment

The antenna streams have no back-pressure.
A subcarrier is taken whenever ``ant<a>_valid`` is high, at most one per cycle per antenna.
Every antenna must assert ``ant<a>_start`` with the first subcarrier of each repetition, and the four streams are expected in lockstep.
Their starts of one repetition may come up to 255 cycles after the first of them.
Subcarriers are numbered 0 to 138 in order of arrival after the start.

Port timing in functional mode is counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Driver and load
   * - ``ant*``
     - 3.3 ns
     - 
     - ``sg13g2_buf_4``, 20 fF
   * - ``rpt_ready``, ``rpt_valid``, ``rpt_data``
     - 2.9 ns
     - 2.9 ns
     - ``sg13g2_buf_4``, 20 fF
   * - ``ring_in_*``, ``ring_out_*``
     - 25 ns
     - 25 ns
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_*`` (shift mode, 25 MHz)
     - 10 ns
     - 10 ns
     - ``sg13g2_buf_4``, 20 fF

Reports
-------

Each report is one 48-bit word.
A detection report is sent when a survivor or first-repetition peak is accepted.
An end report is sent once at the end of each occasion, after every detection report of that occasion.

.. list-table:: Detection report
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [47:46]
     - kind
     - ``2'b01``
   * - [45:42]
     - repetition
     - Repetition (1 to 12) at which the preamble was accepted
   * - [41:38]
     - slot
     - Root slot (0 to 15)
   * - [37:30]
     - bin
     - Bin of the survivor (0 to 255), in the transform's natural order
   * - [29:0]
     - statistic
     - Accumulated statistic at acceptance

.. list-table:: End report
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [47:46]
     - kind
     - ``2'b10``
   * - [45:42]
     - repetitions
     - Repetitions processed in this occasion (0 to 12)
   * - [41]
     - timeout
     - The occasion ended on the repetition timeout
   * - [40]
     - input_error
     - Some antenna had an input error during the occasion
   * - [39]
     - dropped
     - Some detection report of this occasion was dropped on a full queue
   * - [38]
     - arm_refused
     - Some arm was refused because this occasion was running (see "Refused arms in the end report"). 0 in releases up to 1.3.
   * - [37:30]
     - detections
     - Detection reports queued in this occasion, saturating at 255
   * - [29:16]
     - 
     - 0
   * - [15:0]
     - occasion
     - Occasion number, 1 for the first accepted arm after a core reset, wrapping

The report queue holds 16 words.
One entry is kept for the end report, so a detection report that finds 15 or more entries occupied, counted before a pop in the same cycle, is dropped.
A dropped report is counted in ``DROPPED`` and flagged in ``STATUS`` and in the end report.
The end report is never dropped: the occasion stays running until it is queued.

Register ring
-------------

The ring carries frames of eight bytes.
``ring_in_frame`` is high on each of the eight bytes, which follow on consecutive ``ring_clk`` cycles.
Every byte that enters a node leaves it exactly 12 ``ring_clk`` cycles later, with its frame bit.
A byte sampled on edge n is driven from edge n + 11, so the next node samples it on edge n + 12.
A node changes only bytes 3 to 7 of a frame addressed to it.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Field
     - Description
   * - 0
     - node
     - Node address. Ginan-PRD answers to ``8'h47``.
   * - 1
     - command
     - ``8'h01`` read, ``8'h02`` write
   * - 2
     - address
     - Register address
   * - 3 to 6
     - data
     - Register word, most significant byte first. A read replaces it with the register's value.
   * - 7
     - status
     - Sent as ``8'h00``. The addressed node replaces it with the outcome.

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - ``8'h01``
     - Done
   * - ``8'h02``
     - Busy: the core is in reset or has only just left it (see "Resets"), or the access did not complete within the frame. Nothing was written, and a read returns 0 in bytes 3 to 6.
   * - ``8'h03``
     - Error: unknown command or unmapped address. Nothing was written, and a read returns 0 in bytes 3 to 6. A frame with an unknown command leaves bytes 3 to 6 unchanged. A write to a read-only register is Done and has no effect.

A frame whose strobe falls before its eighth byte is forwarded unchanged and not served.
Bytes after the eighth, while the strobe stays high, are forwarded unchanged.
A write that completes with status Done has written the whole word at once. A write frame leaves with its data bytes unchanged.

The node finds the first byte of a frame by the rise of the strobe, so frames must be separated by at least one ring cycle with ``ring_in_frame`` low.
One idle cycle is also enough for the node itself: it finishes the core handshake of one access before the eighth byte of the next frame can arrive, so frames sent one idle cycle apart are all served.
Without an idle cycle, the bytes of the second frame count as bytes after the eighth of the first and are forwarded unchanged.

Registers
---------

All registers are 32 bits wide and live in the core domain.
Bits that the table does not name read as 0 and ignore writes, and no read has a side effect.
Addresses that the table does not list (``8'h0B`` to ``8'h0F``, ``8'h2C`` to ``8'h2F``, ``8'h3C`` to ``8'h3F`` and ``8'h42`` to ``8'hFF``) are unmapped and answer Error.
The reset values are those after a core reset, and a ring reset changes no register.
The configuration registers (``ROOTS`` to ``ENTRY_FACTOR``, ``ROOT_i``, ``ACCEPT_k`` and ``DROP_k``) store whatever is written to their field bits, at any time, and read it back at once.
An arm checks ``ROOTS``, ``REPETITIONS``, ``WINDOWS``, ``NCS`` and ``SYMBOL_CYCLES`` (see "Arming"), and nothing checks the others.
An accepted arm copies the configuration, so writes during an occasion apply to the next one.
A write takes effect on the fourth rising edge of ``clk`` after the ``ring_clk`` edge that samples its frame's eighth byte, or the fifth where that ``ring_clk`` edge falls within a setup time of a ``clk`` edge.
The clock gates of release 1.2 change nothing that is seen at the ports or in the registers, so a write still takes effect at the ``clk`` edge on which the core answers it, and ``STATUS`` changes in the same cycles as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Side effects
   * - ``8'h00``
     - ``ID``
     - RO
     - ``32'h4750_0100``
     - [31:16] block code, ``16'h4750``. [15:0] version, ``16'h0100``.
     - None. A write is Done and changes nothing.
   * - ``8'h01``
     - ``CONTROL``
     - WO
     - 0
     - [0] ARM. Reads 0.
     - A write with ARM at 1 arms an occasion or is refused (see "Arming"). A write with ARM at 0 has no effect.
   * - ``8'h02``
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] RUNNING: set by an accepted arm, cleared when the end report is queued. [1] ARM_REFUSED: set by every refused arm. [2] INPUT_ERROR: set by an input error of any antenna, which can happen only while an occasion runs. [3] REPORT_DROPPED: set by every detection report dropped on a full queue. [4] TIMEOUT: set when an occasion ends on the repetition timeout.
     - Writing 1 to any of bits 1 to 4 clears it, and RUNNING ignores writes. An accepted arm keeps bits 1 to 4, so they gather the events of every occasion since they were last cleared.
   * - ``8'h03``
     - ``DROPPED``
     - RO, write clears
     - 0
     - [15:0] detection reports dropped on a full queue, saturating at ``16'hFFFF``
     - Any write clears it, whatever its data. An accepted arm keeps it.
   * - ``8'h04``
     - ``ROOTS``
     - RW
     - 16
     - [4:0] roots per repetition, 1 to 16
     - None. Checked and copied by the next arm.
   * - ``8'h05``
     - ``REPETITIONS``
     - RW
     - 12
     - [3:0] repetitions per occasion, 1 to 12
     - None. Checked and copied by the next arm.
   * - ``8'h06``
     - ``WINDOWS``
     - RW
     - 4
     - [4:0] cyclic-shift windows per root, 1 to 16
     - None. Checked and copied by the next arm.
   * - ``8'h07``
     - ``NCS``
     - RW
     - 34
     - [7:0] cyclic shift spacing in samples of the 139-sample root, 1 to 139
     - None. Checked and copied by the next arm.
   * - ``8'h08``
     - ``SYMBOL_CYCLES``
     - RW
     - 4608
     - [12:0] cycles of ``clk`` per repetition, at least 256 x (``ROOTS`` + 1)
     - None. Checked and copied by the next arm.
   * - ``8'h09``
     - ``NOISE_CLIP``
     - RW
     - 32
     - [7:0] noise clip level in multiples of the mean bin power; 0 turns clipping off
     - None. Copied by the next accepted arm.
   * - ``8'h0A``
     - ``ENTRY_FACTOR``
     - RW
     - ``16'h0030``
     - [15:0] entry factor, unsigned with 4 fractional bits
     - None. Copied by the next accepted arm.
   * - ``8'h10`` + i
     - ``ROOT_i`` (i = 0 to 15)
     - RW
     - u = i + 1, v = u\ :sup:`-1` mod 139
     - [7:0] root index u, 1 to 138, kept for software and not used by the hardware. [15:8] its inverse v = u\ :sup:`-1` mod 139, 1 to 138, which alone selects the root of slot i.
     - None. The next accepted arm copies v. An arm checks neither field. A v outside 1 to 138 gives no Zadoff-Chu root, and that slot's reports are then undefined.
   * - ``8'h20`` + k - 1
     - ``ACCEPT_k`` (k = 1 to 12)
     - RW
     - see below
     - [15:0] accept factor of repetition k, 4 fractional bits
     - None. Copied by the next accepted arm.
   * - ``8'h30`` + k - 1
     - ``DROP_k`` (k = 1 to 12)
     - RW
     - see below
     - [15:0] drop factor of repetition k, 4 fractional bits
     - None. Copied by the next accepted arm.
   * - ``8'h40``
     - ``ROOT_INTERVAL``
     - RO
     - 0
     - [15:0] longest interval in cycles of ``clk`` between the first bins of consecutive roots of one repetition, in the running or last occasion
     - Cleared by an accepted arm. A write is Done and changes nothing.
   * - ``8'h41``
     - ``REPETITION_ROOTS``
     - RO
     - 0
     - [4:0] fewest roots received in any repetition of the running or last occasion
     - Cleared by an accepted arm. A write is Done and changes nothing.

Reset values of the factors:

.. list-table::
   :header-rows: 1

   * - k
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - ``ACCEPT_k``
     - 0x200
     - 0x0C0
     - 0x080
     - 0x068
     - 0x060
     - 0x058
     - 0x050
     - 0x04C
     - 0x048
     - 0x044
     - 0x040
     - 0x040
   * - ``DROP_k``
     - 0x018
     - 0x018
     - 0x01A
     - 0x01C
     - 0x01E
     - 0x020
     - 0x022
     - 0x024
     - 0x026
     - 0x028
     - 0x02A
     - 0x030

``ROOT_INTERVAL`` and ``REPETITION_ROOTS`` are measured on the bin stream of antenna 0 at the combine, and a root counts as received when its bin 255 has arrived there.
Both are updated while the occasion runs, so a read during an occasion gives the figure so far.
``ROOT_INTERVAL`` is updated at the first bin of every root but the first of a repetition. It reads 0 until the second root of the first repetition arrives, and stays 0 when ``ROOTS`` is 1.
``REPETITION_ROOTS`` is updated when the last root of a repetition has been received. It reads 0 until that happens in the first processed repetition, so it is 0 after an occasion that processed no repetition.
Both keep their values after the occasion until the next accepted arm or core reset. A refused arm leaves them unchanged.

Arming
------

Writing 1 to ``CONTROL.ARM`` arms an occasion unless one of these holds, in which case the arm is refused, ``STATUS.ARM_REFUSED`` is set and nothing else changes, except that a refusal during an occasion is counted in its end report (see "Refused arms in the end report"):

- an occasion is running,
- ``ROOTS``, ``REPETITIONS``, ``WINDOWS`` or ``NCS`` is outside its range,
- ``WINDOWS`` x ``NCS`` > 139,
- ``ROOTS`` x ``WINDOWS`` x ``PEAKS_PER_WINDOW`` > 256 (the peaks kept per window, 1 in this build, so the rule binds only in builds that keep more),
- ``ROOTS`` x 256 + 256 > ``SYMBOL_CYCLES``.

An accepted arm copies the configuration, clears the partitions' capture state, clears ``ROOT_INTERVAL`` and ``REPETITION_ROOTS`` and sets ``STATUS.RUNNING``.
It keeps the sticky bits of ``STATUS`` and the count in ``DROPPED``, whereas the flags and counts of the end report start afresh with every occasion.
The arm is accepted or refused within three cycles of ``clk`` after the write, before the ring node can hand the core another access, so a read of ``STATUS`` in any later frame shows the outcome.
Only a repetition whose ``ant<a>_start`` arrives after the arm is used, that is, whose start the antenna ports sample on the second rising edge of ``clk`` after the edge on which ``STATUS.RUNNING`` rises, or later.

Refused arms in the end report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 38 of the end report (``arm_refused``) is 1 when at least one arm was refused because this occasion was running, and 0 otherwise.
An arm is decided on the second rising edge of ``clk`` after the edge on which its write takes effect.
An accepted arm sets ``STATUS.RUNNING`` on that edge, and a refused one sets ``STATUS.ARM_REFUSED`` on the edge after it.
An arm is refused because the occasion runs when ``STATUS.RUNNING`` is 1 in the cycle that ends on its decision edge.

Call S the edge on which ``STATUS.RUNNING`` rises and F the edge on which it falls, which is the edge on which the end report enters the queue.
Every arm decided on an edge from S + 1 to F, that is every arm whose write takes effect on an edge from S - 1 to F - 2, is refused and counted in this occasion's end report.
An arm whose write takes effect on edge F - 1 or later is decided after the occasion has ended and is accepted if the configuration is in range.
For example, with the queue empty, ``rpt_valid`` rises with the end report on edge F. An arm whose write takes effect two edges before that rise is refused and shows in that report, and one whose write takes effect one edge before it is accepted and starts the next occasion.

.. list-table::
   :header-rows: 1

   * - Arm decided
     - Outcome
     - ``STATUS.ARM_REFUSED``
     - End report bit 38
   * - While the occasion runs, before its last root is decided
     - Refused
     - Set
     - 1 in this occasion's end report
   * - After the last decision, in the settling cycles
     - Refused
     - Set
     - 1 in this occasion's end report
   * - While the end report waits for a free queue entry
     - Refused
     - Set
     - 1 in this occasion's end report
   * - On edge F (write on F - 2), while ``STATUS.RUNNING`` still reads 1
     - Refused
     - Set on edge F + 1
     - 1 in the end report queued on edge F
   * - On edge F + 1 or later (write on F - 1 or later), configuration in range
     - Accepted, the next occasion starts
     - Unchanged
     - 0 at the start of the new occasion, whose own end report counts only its own refusals
   * - While no occasion runs, configuration out of range
     - Refused
     - Set
     - Not counted in any end report

An arm refused while an occasion runs counts whatever its configuration.
Every arm refused because an occasion was running is thus counted in that occasion's end report and in no other, and none falls between two end reports.
When the end report shows bit 38 at 1, the host can write ``CONTROL.ARM`` again at once, without reading ``STATUS``, since the occasion has ended and the new arm is accepted if the configuration is in range.
The bit says that some arm was refused, not how many.

A core reset clears the flag behind bit 38, and an occasion that it aborts sends no end report, so its refusals reach no report.
A ring reset leaves the flag as it is.
Detection reports, the registers, ``STATUS`` and every port behave as in release 1.3, and ``STATUS.ARM_REFUSED`` still records every refused arm, those for an out-of-range configuration included.

Repetitions and errors
----------------------

A repetition of an antenna is complete when 139 subcarriers have arrived after its start.
A subcarrier beyond the 139th is discarded, and a start before the 139th leaves that repetition incomplete.
Both are input errors, which set ``STATUS.INPUT_ERROR`` and the end report's flag.

The partitions take subcarriers from an accepted arm until the occasion has decided its last root and waited out its settling cycles, and they stop five cycles before the end report can be queued.
With the report queue empty, the last subcarrier that they take is the one sampled at the antenna ports on the rising edge of ``clk`` five edges before the edge on which ``rpt_valid`` rises with the end report.
Every input error on a subcarrier that they take sets the end report's flag, and ``STATUS.INPUT_ERROR`` is set no later than the edge on which ``STATUS.RUNNING`` falls.
Later subcarriers are ignored without an error, as before the first start, so no input error is flagged between an end report and the next accepted arm.
When the end report waits for a free queue entry, the partitions have already stopped, and subcarriers that arrive while it waits are ignored.

Release 1.0.1 (commit 9fa5a0e) behaves differently here.
Its partitions take subcarriers until the end report is queued, and an input error on a subcarrier that arrives in the last six cycles before that sets only ``STATUS.INPUT_ERROR``, not the end report's flag.
The bit can then rise up to five cycles after ``STATUS.RUNNING`` has fallen.
Subcarriers that arrive after the arm but before the first start are ignored without an error.

The top counts repetitions by their starts: the first start seen on any antenna after the arm opens repetition 1 in half 0, and a start on any antenna at least 256 cycles after the start that opened the newest repetition opens the next repetition, normally in the other half.
Every antenna writes a repetition into the half in which the top opened it, so the four antennas always switch halves together.
An antenna's first start in a repetition, whether it opened the repetition or came up to 255 cycles later, is written, and its 139 subcarriers complete that antenna's share.
Opening a repetition in a half discards every antenna's share of the earlier repetition there.
An antenna whose subcarriers are still arriving when the next repetition opens in the other half goes on writing them, and its share completes as follows.

- If its 139th subcarrier is sampled 256 or more cycles after the edge that sampled the opening start, the share completes at once.
- If it is sampled on that edge or up to 255 cycles after it, the share is held, because after a lost start the next repetition's first subcarrier completes a share one subcarrier short in just this way.
  A held share completes on the edge that samples the antenna's next start, unless that start opens a repetition in the share's own half, or else on the edge 256 cycles after the opening.
  It is discarded if a subcarrier without a start is sampled first (after a lost start, the next repetition's second subcarrier), or if a repetition reopens its half first.

A repetition is processed when all four antennas have completed it, or 63 cycles after the first antenna completed it, whichever comes first, but never while one of its shares is held.
If a repetition is ready while the one before is still being processed, it is processed after the one before.
An antenna whose share is not complete at the start of a root contributes zero to that root, so a lost subcarrier costs only that antenna's share of that repetition.
A repetition that no antenna completes is skipped and not counted.
Processed repetitions are numbered k = 1, 2 and so on, and each takes one root every 256 cycles.
With the report queue empty and each repetition processed as soon as it is ready, ``rpt_valid`` rises with the end report 256 x ``ROOTS`` + 568 + ``PEAKS_PER_WINDOW`` cycles after the edge on which the last repetition is ready (569 in this build, with one peak per window), and a detection report of slot s at most 256 x s + 819 cycles after the edge on which its repetition is ready.
The edge on which a repetition is ready is the one that completes its last antenna's share, or the edge 63 cycles after the one that completes the first antenna's share if that is earlier and no share is held then.
Once the last repetition is being processed, or the occasion has timed out, starts open no repetition, but an antenna's first start up to 255 cycles after the start that opened the newest repetition is still written.

Two halves hold at most two repetitions, so an opening never takes a half that is in use.
A half is in use while one of its shares is still being written, while its repetition is waiting, from the edge 3 cycles after the first of its shares completes or is held until it starts processing, and while it is processed.
A share is still being written from the edge 4 cycles after its start until the edge 3 cycles after its 139th subcarrier or the antenna's next start, and this counts for the older half only up to ``SYMBOL_CYCLES`` + 255 cycles after that half opened.
A repetition that is processed as soon as it is ready starts root k on the edge 256 x k + 5 cycles after the edge on which it is ready, and its half is in use up to the edge 160 cycles after its last root starts.
A repetition that waits for the one before starts its first root 272 cycles after that one's last root.
When a start would open a repetition in the other half while that half is in use, the repetition opens in the newest repetition's half instead, which discards the newest, as after a stray start.
This happens only if the newest repetition is neither waiting nor being processed, and at most one antenna is still writing its share there.
Otherwise the start opens nothing and is not written, and the next start 256 or more cycles after the newest opening tries again.

A fault on an antenna's starts or subcarriers costs that antenna only the repetitions that it touches, and the antenna contributes its own data to every other one.
Where the ports can't tell a fault from a late antenna, the antenna contributes zero, with the one exception in the table's second row.

.. list-table::
   :header-rows: 1

   * - Fault on antenna a
     - What antenna a contributes
   * - Lost start: a repetition arrives with ``ant<a>_start`` low on its first subcarrier
     - Zero to that repetition, whose subcarriers are input errors (beyond the 139th of the previous one). A late antenna whose 139th subcarrier of the previous repetition came after the next repetition opened has that share held, and the first subcarrier without a start discards it, so the antenna contributes zero to the previous repetition too. Its own data from its next start on.
   * - Lost subcarriers of one repetition, then a lost start
     - Zero to both repetitions. The next repetition's first subcarrier arrives on or after the edge of the opening start and is held as the 139th, and its second subcarrier discards the share. An antenna that runs ahead of the others can send that first subcarrier before the opening, and it then completes the earlier share, which the ports can't tell from a late 139th subcarrier. Its own data from its next start on.
   * - Missed repetition: no subcarriers at all
     - Zero to that repetition, with no input error. Its own data from its next start on.
   * - Second start less than 256 cycles after the start that opened the repetition
     - The second start is not written, and nor are the subcarriers after it up to the antenna's next start. What the antenna wrote before it stays, so it contributes zero if the second start came before its 139th subcarrier (an input error) and its own data otherwise.
   * - Stray start at least 256 cycles after the start that opened the repetition
     - The stray start opens a repetition of its own in the other half if that half is free, which is skipped if no antenna completes it. The next start of the stream then opens the next repetition in the other half, or, while the stray's repetition is the newest and the half of the one before is still waiting or being processed, in the stray's half. Every antenna contributes its own data to both of those repetitions, and antenna a's start there is an input error, because its stray repetition was left incomplete. Shares of the repetition before that complete up to 255 cycles after the stray start are held and count from their antennas' next starts. If the other half is still taken and two or more antennas are still writing the newest repetition, the stray start opens nothing and only antenna a's share of the newest repetition is lost. If the stream's next start comes less than 256 cycles after the stray start, it joins the stray's repetition instead: antenna a's start there is a second start, so antenna a contributes zero to that repetition, and the other antennas their own data.
   * - Start before the arm takes effect
     - Zero to the repetition that that start began, even where another antenna's later start opens it as repetition 1, and no input error. Its own data from its next start on.

If no repetition starts processing within 3 x ``SYMBOL_CYCLES`` cycles of the arm or of the previous repetition's processing start, the occasion ends with the timeout flag set in the end report and in ``STATUS``.
Its survivors are then discarded without a decision.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - ``rst_n`` low alone
     - Any occasion is aborted without an end report, the report queue is emptied, ``rpt_valid`` is low, every register returns to its reset value, and antenna and report inputs are ignored.
     - Frames keep moving with their 12-cycle delay. Reads and writes addressed to Ginan-PRD are answered with status Busy.
   * - ``ring_rst_n`` low alone
     - A running occasion and the report stream continue. A register access in progress either completes whole or does not take place.
     - ``ring_out_frame`` and ``ring_out_data`` are 0, bytes in transit and a half-received frame are dropped, and ``ring_in_*`` are ignored.

The core leaves reset on the third rising edge of ``clk`` after ``rst_n`` rises, and the ring node on the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
From that edge on, transfers are taken normally, so a subcarrier, or a frame after a ring reset, in the first cycle after the release is served.
The tail of a frame that began during a ring reset is dropped.
Its bytes leave with ``ring_out_frame`` and ``ring_out_data`` at 0.
After a core reset the ring node learns through a synchronizer that the core is ready again.
A frame for Ginan-PRD whose eighth byte arrives on the first or second rising edge of ``ring_clk`` after the core leaves reset is answered Busy, and one whose eighth byte arrives on the third edge or later is served.
Where a ``ring_clk`` edge comes within a setup time of the core's release edge, the synchronizer can take one edge more.
In test mode both synchronizers are bypassed.

A register access that is in flight when ``rst_n`` falls is answered as usual (Done, or Error for an unmapped address) if the core took it and its acknowledge reached the ring node before the reset, and Busy otherwise.
A write answered Done has taken place, and a read answered Done returns the value from before the reset.
Either way the reset then returns every register to its reset value, and the access is never applied after the reset.
While the core is in reset an unknown command is still answered Error, but an unmapped address is answered Busy, because addresses are decoded in the core.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Subcarrier buffer (single port)
     - A subcarrier write and a prefetch read in the same cycle
     - The write goes first, and the read is taken in a later cycle. The prefetch queue hides the delay, so no subcarrier is lost and no root waits.
   * - Delay-line RAMs (single port)
     - The transform's read and write of a delay line
     - They take alternate cycles, two samples per word, so they never meet.
   * - Bin reorder RAM (two port)
     - A write of root r + 1 and a read of root r
     - The write goes to the address read one cycle earlier, so the two ports never address one word in the same cycle.
   * - Survivor lists (single port)
     - Reading the current list and writing the next
     - In each repetition one list is only read and the other only written. They change roles between repetitions.
   * - Report queue
     - A detection report when 15 or more entries are occupied
     - Dropped and counted, see "Reports".
   * - Report queue
     - A push and a pop in the same cycle
     - Both take place. A detection report is still dropped if it finds 15 or more entries occupied, counted before the pop in the same cycle.
   * - ``CONTROL.ARM``
     - An arm while an occasion runs
     - Refused and flagged in ``STATUS`` and in bit 38 of this occasion's end report. The running occasion is not affected.
   * - ``CONTROL.ARM``, report queue
     - An arm decided on the edge on which the end report is queued
     - Refused, because ``STATUS.RUNNING`` is still 1, and counted in that end report (see "Refused arms in the end report").
   * - ``CONTROL.ARM``
     - An arm with the configuration out of range
     - Refused and flagged in ``STATUS``. No occasion starts. While no occasion runs, no end report counts it.
   * - Configuration registers
     - A write during an occasion
     - Stored and read back at once, used from the next accepted arm. The running occasion is not affected.
   * - ``STATUS``, ``DROPPED``
     - A clearing write during an occasion
     - Cleared at once. The end report's flags and counts are kept apart and are not affected.
   * - ``STATUS``, ``DROPPED``
     - A clearing write and a hardware set or count in the same cycle
     - The set or count wins. The bit stays set, and ``DROPPED`` counts on from its old value.
   * - ``ROOT_INTERVAL``, ``REPETITION_ROOTS``
     - A read during an occasion
     - The figure so far in this occasion (see "Registers").
   * - Registers
     - An access while the core is in reset
     - Status Busy, no effect. An unknown command is answered Error.
   * - Registers
     - An access in flight when the core reset asserts
     - Done (or Error) or Busy, as "Resets" gives. The registers hold their reset values afterwards either way.
   * - Registers
     - An access while the ring is in reset
     - Not served, since the frame is dropped.
