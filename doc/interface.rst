=========================================
Trellis detector: interface specification
=========================================

1. Ports
========

The block has two valid/ready streams on ``clk``, an APB3 port on ``pclk``, two resets and the scan ports. The table
lists every port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - south
     - sample beat valid
   * - ``smp_last``
     - in
     - 1
     - clk
     - south
     - last beat of a sector
   * - ``smp_data``
     - in
     - 64
     - clk
     - south
     - eight sample lanes
   * - ``smp_ready``
     - out
     - 1
     - clk
     - south
     - the block accepts a sample beat
   * - ``dec_valid``
     - out
     - 1
     - clk
     - south
     - decision beat valid
   * - ``dec_last``
     - out
     - 1
     - clk
     - south
     - last beat of a sector
   * - ``dec_data``
     - out
     - 64
     - clk
     - south
     - eight decision lanes
   * - ``dec_ready``
     - in
     - 1
     - clk
     - south
     - the sector decoder accepts a decision beat
   * - ``paddr``
     - in
     - 12
     - pclk
     - west
     - byte address, bits 1 to 0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - west
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - pclk
     - west
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - west
     - read data, valid in the cycle with ``pready`` high
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - west
     - transfer complete, transfer refused
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - bypasses the reset synchronizers and turns every clock gate on, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - west
     - scan chain outputs

The south edge carries, from west to east, ``smp_valid``, ``smp_last``, ``smp_ready``, ``smp_data[0]`` to
``smp_data[63]``, ``dec_data[0]`` to ``dec_data[63]``, ``dec_valid``, ``dec_last`` and ``dec_ready``. This is the order
that the front end and the sector decoder already use.

2. Streams
==========

2.1 Sample stream
-----------------

A beat transfers on a rising edge of ``clk`` with ``smp_valid`` and ``smp_ready`` both high. Lane k of ``smp_data``
(bits 8k+7 to 8k) holds the sample in bits 6 to 0 as a two's complement number and the erasure flag in bit 7.
``smp_last`` marks the last beat of a sector, and a sector may be a single beat with ``smp_last`` set. The block never
makes ``smp_ready`` depend on ``smp_valid`` in the same cycle. An offered beat may be withdrawn or replaced before it
transfers. ``smp_valid`` may fall, and ``smp_data`` and ``smp_last`` may change, in any cycle without a transfer.

``smp_ready`` is low during a core reset and from its end until ``CTRL.ENABLE`` is set, while the input unit has no
room, and at a window boundary while a flush window runs. Because it is registered, it follows ``CTRL.ENABLE`` one
``clk`` edge after the edge E on which the register file performs the write. After a write that clears ``ENABLE`` a
beat can therefore still transfer on E + 1, and after a write that sets it the first beat transfers on E + 2 at the
earliest. It is gated at the port by the registered output of the core reset synchronizer, so it falls right after
the ``clk`` edge on which the core enters reset (section 4.1) and never changes between edges. Beats accepted after
``rst_n`` falls, up to that edge, belong to the sector that the reset cuts.

With ``smp_valid`` and ``dec_ready`` held high the block accepts ``ENGINES`` / 8 beats a cycle on average.

2.2 Decision stream
-------------------

A beat transfers on a rising edge of ``clk`` with ``dec_valid`` and ``dec_ready`` both high. Lane k of ``dec_data``
holds the decision in bit 7, the corrected flag in bit 6 and the reliability in bits 5 to 0. ``dec_last`` marks the last
beat of a sector. Once ``dec_valid`` is high, ``dec_data`` and ``dec_last`` hold until the beat transfers. Only a core
reset takes ``dec_valid`` low before that, right after the ``clk`` edge on which the core enters reset, since the port
is gated by the same registered reset as ``smp_ready``.

When ``dec_ready`` stays low, the output unit fills, then the window stores, and the pipeline stops. The sample stream
then stops too. No beat is lost or repeated.

3. Registers
============

3.1 Access
----------

The APB3 port follows the protocol's setup and access phases. ``BSTATUS`` lives in the bridge and completes without
wait states. Every other register lives in the register file in the ``clk`` domain. The bridge passes an access to it
by a four-phase request and acknowledge, each through a two-stage synchronizer, with the address and data held stable,
and holds ``pready`` low until the acknowledge returns. The register file acts on a request at most once. At the
nominal clocks an access to the core completes after three to six wait states, the upper figures where it follows
another core access closely or a synchronizer resolves late. The bridge issues no request while the acknowledge of the
previous one is still high.

The bridge takes a transfer when it sees ``psel`` high, in the setup phase or, if that phase fell into its reset, in the
access phase. The transfer then completes normally, with wait states.

An access is refused (``pready`` and ``pslverr`` high, a write has no effect and a read returns 0) in these cases.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - any register but ``BSTATUS`` while ``BSTATUS.CORE_READY`` is 0
     - refused without a request to the core and without wait states
   * - a write to ``TAPS``, ``SHAPE`` or ``EVENTS`` while ``STATUS.SHADOW_BUSY`` is 1 (section 3.3)
     - refused, both copies keep their contents
   * - a write to ``CTRL`` with ``COMMIT`` = 1 while ``STATUS.SHADOW_BUSY`` is 1
     - refused, ``ENABLE`` and ``COMMIT`` keep their values
   * - an address not in the map
     - refused
   * - a write to a read-only register (``ID``, ``CONFIG``, ``SECTORS``, ``CORRECTED``, ``UNCORRECTED``,
       ``ERASURE_CORRECTED``, ``CAPTURE_SECTOR``, ``CAPTURE_WINDOW``, ``CAPTURE_CORRECTION``, ``CAPTURE_RANKED1`` to
       ``CAPTURE_RANKED7``)
     - refused

Every refusal in the table but the first is made by the register file, after the wait states of a core access. A
transfer that follows such a refusal therefore completes on S + 5, as after any core access (section 4.2).

A request already sent to the core when ``BSTATUS.CORE_READY`` falls completes with ``pslverr`` high as soon as the
bridge sees it, and the bridge drops the request so that the core never performs it after its reset.

3.2 Register map
----------------

The registers are listed below by byte address. Bits not listed read 0 and ignore writes. A write to the read-only bits
of ``CTRL``, ``BSTATUS`` or ``STATUS`` is not refused, and those bits keep their values.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x5444_0003
     - block identifier: ``TD`` in bits 31 to 16 and the revision in bits 15 to 0, 1 for release 1.0, 2 for
       release 1.1 and 3 for release 1.2
   * - 0x004
     - ``CONFIG``
     - 3:0 ``ENGINES``
     - RO
     - ENGINES
     - number of window engines
   * - 0x008
     - ``CTRL``
     - 0 ``ENABLE``, 1 ``COMMIT``
     - RW, W1S
     - 0
     - ``ENABLE`` lets sample beats in. Writing 1 to ``COMMIT`` makes the shadow copy active for the next sector that
       starts; it reads 1 until that happens, and writing 0 has no effect. A write with ``COMMIT`` = 1 is refused
       while ``SHADOW_BUSY`` is 1
   * - 0x00C
     - ``BSTATUS``
     - 0 ``CORE_READY``, 1 ``SECTOR_CUT``
     - RO, W1C
     - 0
     - bridge status in ``pclk``, reset by ``presetn`` only. ``CORE_READY`` shows that the bridge sees the core out of
       reset. ``SECTOR_CUT`` is set when a core reset ends an output sector before its ``dec_last``
   * - 0x010
     - ``STATUS``
     - 0 ``FRAMING_ERROR``, 1 ``ACTIVE_COPY``, 2 ``SHADOW_BUSY``, 3 ``BUSY``
     - W1C, RO, RO, RO
     - 0
     - ``FRAMING_ERROR`` is set by ``smp_last`` on a beat that does not end a window. ``ACTIVE_COPY`` is the copy that
       a new sector takes while no commit is pending. ``SHADOW_BUSY`` is 1 from the sector start that takes a
       committed copy until the shadow copy is refreshed (section 3.3). ``BUSY`` is 1 for reads that the register file
       performs from the second ``clk`` edge after the first beat of a sector transfers to the second edge after the
       beat with ``dec_last`` of the last sector in the pipeline transfers, both included. If the last window of that
       sector holds fewer than eight beats, ``BUSY`` can stay 1 for up to 12 more edges, while the output unit passes
       the window's padding. Flush windows do not set it
   * - 0x014
     - ``SECTORS``
     - 31:0
     - RO
     - 0
     - sectors sent with ``dec_last``, wrapping
   * - 0x018
     - ``CORRECTED``
     - 31:0
     - RO
     - 0
     - windows with a nonzero syndrome whose correction flips at least one known position, wrapping
   * - 0x01C
     - ``UNCORRECTED``
     - 31:0
     - RO
     - 0
     - windows left with a nonzero syndrome, wrapping
   * - 0x020
     - ``TAPS``
     - 5:0 g0, 13:8 g1, 21:16 g2, 29:24 g3
     - RW
     - 0x0810_1008
     - target taps of the shadow copy, two's complement
   * - 0x024
     - ``SHAPE``
     - 3:0 ``SHIFT``, 10:8 ``START``
     - RW
     - 0x0000_0002
     - metric shift s and sector start state of the shadow copy
   * - 0x028
     - ``EVENTS``
     - 4j+3:4j mask of event j
     - RW
     - 0x0B95_F731
     - error event masks of the shadow copy
   * - 0x02C
     - ``ERASURE_CORRECTED``
     - 31:0
     - RO
     - 0
     - windows with a nonzero syndrome whose correction flips only erased positions, wrapping
   * - 0x030
     - ``CAPTURE``
     - 0 ``ARM``, 1 ``HELD``, 2 ``MODE``
     - RW, RO, RW
     - 0
     - error-event capture (section 3.4). Writing 1 to ``ARM`` arms the capture and clears ``HELD``; writing 0
       disarms it and leaves ``HELD`` as it is. ``ARM`` reads 1 while the capture waits for a window. ``HELD`` is 1
       while the capture registers hold a window. ``MODE`` selects the windows that the capture takes, 0 for any
       window with a nonzero syndrome and 1 for an uncorrected one only. Every write sets ``MODE`` and ``ARM``
       together
   * - 0x034
     - ``CAPTURE_SECTOR``
     - 31:0
     - RO
     - 0
     - sector count of the captured window: the number of sectors whose last window entered the output unit before
       it, counted from the last core reset and wrapping. It equals the value that ``SECTORS`` reaches once those
       sectors have been sent
   * - 0x038
     - ``CAPTURE_WINDOW``
     - 15:0 ``INDEX``, 18:16 ``SYNDROME``, 19 ``FOUND``
     - RO
     - 0
     - window index within its sector from 0 (flush windows not counted, wrapping), its syndrome, and whether a
       correction was chosen
   * - 0x03C
     - ``CAPTURE_CORRECTION``
     - 5:0 ``POSITION``, 10:8 ``EVENT``, 19:16 ``MASK``, 29:24 ``MARGIN``
     - RO
     - 0
     - the chosen correction: start position, event number, its mask in the window's copy and its margin; 0 when
       ``FOUND`` is 0
   * - 0x040 + 4(v - 1), v = 1 to 7
     - ``CAPTURE_RANKED1`` to ``CAPTURE_RANKED7``
     - 5:0 ``POSITION``, 10:8 ``EVENT``, 21:16 ``MARGIN``, 31 ``FOUND``
     - RO
     - 0
     - the ranked event kept for syndrome value v: start position, event number and margin, with ``FOUND`` 1 if an
       event with that syndrome was scored; all 0 when ``FOUND`` is 0

Writes to ``TAPS``, ``SHAPE`` and ``EVENTS`` change the shadow copy. Reads return the shadow copy, or the active copy
while ``STATUS.SHADOW_BUSY`` is 1, which is what the shadow copy will receive. A read therefore returns the value that
the next commit will use if nothing is written.

3.3 Configuration copies
------------------------

The register file holds two copies of ``TAPS``, ``SHAPE`` and ``EVENTS``. ``STATUS.ACTIVE_COPY`` names the copy that the
next sector takes, and the other one is the shadow copy. A sector takes the active copy with its first beat and keeps it
until its last window has left the output unit. After ``CTRL.COMMIT`` the next sector to start flips
``STATUS.ACTIVE_COPY`` first and so takes the former shadow copy. A copy is in use while any sector that took it is in
the pipeline. Both copies reset to the values in the register map.

When a sector takes a committed copy, the former active copy becomes the shadow copy and is refreshed once it is no
longer in use. It is loaded with the contents of the active copy on the second ``clk`` edge after the edge on which the
beat with ``dec_last`` of the last sector that took it transfers, and at the earliest on the edge after the sector
start. From the edge on which that sector's first beat transfers to the edge of the refresh, both included,
``STATUS.SHADOW_BUSY`` is 1, and writes to ``TAPS``, ``SHAPE`` and ``EVENTS`` and writes to ``CTRL`` with ``COMMIT`` = 1
are refused. A write to ``CTRL`` with ``COMMIT`` = 0 is taken as usual. A core reset drops a pending refresh.

Firmware therefore writes only the registers that change, then sets ``COMMIT``. After the sector that takes the commit
has started (``COMMIT`` reads 0), it waits for ``SHADOW_BUSY`` = 0, or retries on ``pslverr``, before its next write.

3.4 Error-event capture
-----------------------

The capture takes one window of the decision stream with all that the correlator found in it, for the drive's
error-recovery firmware. Firmware writes 1 to ``CAPTURE.ARM``. The next window that leaves the output unit with a
nonzero syndrome, in sector order and not a flush window, and that ``CAPTURE.MODE`` admits, is captured in the registers
``CAPTURE_SECTOR`` to ``CAPTURE_RANKED7``: its sector count and window index, its syndrome, the chosen correction or
none, and for each nonzero syndrome value the ranked event of section 6.4 of the plan (start position, event number and
margin). A window leaves when its first beat enters the output unit, which holds up to two beats. The capture takes
place on the edge that ends the first cycle in which that beat is shown on ``dec_data``, or on an earlier edge where the
beat waited in the output unit behind another. ``ARM`` falls and ``HELD`` rises on that edge.

The capture registers hold until firmware writes 1 to ``ARM`` again, so reads of several of them, in any order and at
any time while ``HELD`` is 1, return the same window. Re-arming clears ``HELD`` and leaves the old contents readable
until the next capture replaces them all in one cycle. Firmware therefore reads ``CAPTURE`` first, reads the words it
needs while ``HELD`` is 1, and re-arms when done.

The table gives the windows that each value of ``MODE`` admits. An uncorrected window is one with a nonzero syndrome
and no correction chosen (``CAPTURE_WINDOW.FOUND`` = 0), which is a window that ``UNCORRECTED`` counts. With
``MODE`` = 1 the capture lets corrected windows pass and keeps waiting, also across sectors, until an uncorrected
window leaves. A window whose correction flips only erased positions, which ``ERASURE_CORRECTED`` counts, is a
corrected window.

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - windows taken
   * - 0
     - every window with a nonzero syndrome, corrected or not (the capture of release 1.1)
   * - 1
     - uncorrected windows only

Every write to ``CAPTURE`` writes ``MODE`` together with ``ARM``, so firmware that arms the capture states the mode
in the same write. ``MODE`` reads back as written, whether the capture is armed or not.

- A write to ``CAPTURE`` takes effect before a window that would be captured in the same cycle: with ``ARM`` = 1 the
  window is not captured and the capture waits for the next one, with ``ARM`` = 0 it is not captured and the capture is
  disarmed. Whether the window would have been captured is judged with the ``MODE`` before the write, and the written
  ``MODE`` holds from the next window on.
- A write of 1 to ``ARM`` while the capture waits changes nothing but ``MODE``.
- A read of a capture register in the cycle of a capture returns the value before it. A read of ``CAPTURE`` in the
  cycle of a window that would be captured returns the value before that window, ``MODE`` included. The register file
  performs one access at a time, so a read never meets a write in one cycle.
- A core reset clears ``ARM``, ``HELD``, ``MODE`` and every capture register, like the counters. This holds also where
  the core enters reset in the cycle of a capture.
- ``presetn`` resets only the bridge: the capture keeps waiting or holding, ``MODE`` keeps its value, and an access cut
  by it acts as in section 4.2. A window that leaves while the bridge is in reset is captured or passed as at any
  other time.

Windows with a zero syndrome, windows cut by a core reset before they leave, and flush windows are never captured.

4. Resets
=========

4.1 Core reset
--------------

Both edges of ``rst_n`` pass through a two-stage synchronizer on ``clk``, so ``clk`` must run while ``rst_n`` is low.
``rst_n`` must stay low for at least four ``pclk`` cycles. The core enters reset on the second or third ``clk`` edge
after ``rst_n`` falls and leaves it on the second or third edge after ``rst_n`` rises. ``smp_ready`` and ``dec_valid``
are 0 from right after the edge on which the core enters reset, and the input and output units take the reset on the
next edge, so no port shows a transfer while the logic behind it is in reset. The reset clears the stream position,
every window in the pipeline, ``CTRL``, ``STATUS``, the counters, the error-event capture, a pending refresh and both
configuration copies. The
contents of the SRAMs are not cleared and are never read before they are written again.

At power-up ``smp_ready`` and ``dec_valid`` are unknown until ``clk`` has run three cycles with ``rst_n`` low.

A sector cut by a core reset ends on the decision stream without ``dec_last``, and ``BSTATUS.SECTOR_CUT`` is set. The
front end must resend it. The bridge sees the start of the core reset and the end of the open sector through separate
synchronizers, so the flag is exact only away from the edges of a sector. A sector whose beat with ``dec_last``
transfers less than four ``pclk`` cycles before ``rst_n`` falls, or after it falls, may also set it, and a sector whose
first beat is accepted less than two ``pclk`` cycles before ``rst_n`` falls, or after it falls, may not.

After the reset, ``smp_ready`` stays 0 until firmware sets ``CTRL.ENABLE``, and the first beat after that starts a new
sector.

The bridge sees the core enter reset up to four ``pclk`` cycles after ``rst_n`` falls, and sees it in reset until up
to four ``pclk`` cycles after ``rst_n`` rises. ``BSTATUS.CORE_READY`` is 0 for that time. Accesses in that time are
refused as in section 3.1. The first access after ``CORE_READY`` rises completes normally.

A request that the bridge has sent when the core enters reset ends as the table below gives. The register file acts on
a request on the third ``clk`` edge after the ``pclk`` edge that raises it (edge A, 2.5 to 3.75 ns after that edge), and
the core enters reset on edge A + x. The bridge refuses the transfer as in section 3.1 when the core enters reset before
the first ``pclk`` edge after A, and otherwise completes it with the response of edge A, which the core reset leaves
unchanged.

.. list-table::
   :header-rows: 1

   * - x
     - read
     - write
   * - -1 or less
     - ``pslverr``, ``prdata`` 0
     - ``pslverr``, not performed
   * - 0
     - ``pslverr``, ``prdata`` 0
     - ``pslverr``, performed on edge A
   * - 1
     - ``pslverr`` and 0 if A comes less than 3.75 ns after the edge that raised the request, otherwise completed
       without ``pslverr`` with the value that the register held on edge A
     - ``pslverr`` or completed by the same rule, performed on edge A
   * - 2 or more
     - completed without ``pslverr``, with the value that the register held on edge A
     - completed without ``pslverr``, performed on edge A

A core reset that enters within a synchronizer's window of that ``pclk`` edge may give either outcome of its row, and
never any other value. The reset then returns every register to its reset value, so a write performed on edge A does
not outlast it. The request may still be high when the core leaves reset. It is never performed again, because after a
core reset the register file takes a request only once it has seen its synchronized request low.

4.2 APB reset
-------------

``presetn`` is asserted asynchronously. It resets the bridge and ``BSTATUS`` only, and the detector keeps running.
``presetn`` clears a two-stage synchronizer on ``pclk`` at once, so ``pready`` is 0 from the moment it falls. That
synchronizer's output passes a second, sampled two-stage synchronizer, whose output is the reset of every bridge
register. The registers therefore take the reset from the third ``pclk`` edge after ``presetn`` falls. On the first
edge after the fall they act as on any other edge. On the second they finish what is under way but take no new
transfer, because the second synchronizer's first stage already holds the reset. ``pready`` is 0 on both. The
registers take the reset up to the fourth edge after ``presetn`` rises, and the bridge acts again from the fifth. A
pulse too short to hold an edge still resets them on two edges.

On the first edge after ``presetn`` falls the bridge takes the bus as it stands, so the APB master, which is reset
with the bridge, must keep its outputs synchronous to ``pclk`` and within the protocol there: a transfer that has
completed ends, and a transfer in its setup phase is taken if ``psel`` is still high. A transfer whose setup phase is
sampled on a later edge is not cut. The bridge takes it only once it acts again, if the master still holds it, and
performs it once. The master must end a transfer that ``presetn`` cuts (``psel`` low) before the fifth edge after
``presetn`` rises. A transfer that the master still holds on it is taken as a new access and completes normally, so a
write that the table below gives as performed is then performed a second time, with the same data. ``SECTOR_CUT``
records only core resets that begin while the bridge is out of reset.

The outcome of a cut transfer to a core register depends on the cycle in which ``presetn`` falls, counted in ``pclk``
edges of the APB port. S is the edge that samples the setup phase. A transfer follows a core access when its setup
phase comes right after the edge on which a transfer to a core register completed. The bridge then waits one cycle for
the acknowledge of that access to fall before it passes the request on, and the transfer completes on S + 5 instead of
S + 4. The table gives the outcome at the nominal clocks with the core out of reset, where "S + 1 to S + 2" is a fall
after edge S + 1 and up to edge S + 2. The bridge loads the address, data and direction of a transfer on the edge that
takes it, and a request that it raises before its registers take the reset is performed once, as that transfer.

.. list-table::
   :header-rows: 1

   * - phase
     - ``presetn`` falls, other transfers
     - ``presetn`` falls, transfer after a core access
     - read
     - write
   * - setup phase
     - S - 1 to S
     - S - 1 to S
     - no ``pready``, no data
     - performed once if ``psel`` is still high on S, not performed if it falls with ``presetn`` before S
   * - waiting for the acknowledge of the previous access to fall
     - (no such phase)
     - S to S + 1
     - no ``pready``, no data
     - performed once
   * - request passed on, the register file has yet to act
     - S to S + 1, before the register file acts 2.5 to 3.75 ns after S
     - S + 1 to S + 2, before the register file acts 2.5 to 3.75 ns after S + 1
     - no ``pready``, no data
     - performed once
   * - request performed, acknowledge on its way back
     - S to S + 2, once the register file has acted
     - S + 1 to S + 3, once the register file has acted
     - no ``pready``, no data
     - performed once
   * - acknowledge seen, ``pready`` not yet high
     - S + 2 to S + 3
     - S + 3 to S + 4
     - no ``pready``, no data
     - performed once
   * - ``pready`` high
     - S + 3 to S + 4
     - S + 4 to S + 5
     - ``pready`` falls with ``presetn``, no completion
     - performed once
   * - transfer completed
     - after S + 4
     - after S + 5
     - completed, with its data
     - performed once

No phase is left undecided. A request that the bridge has raised stays high up to the next ``pclk`` edge at least,
which is four ``clk`` cycles and longer than the register file's synchronizer needs to take it. The register file
therefore performs it 2.5 to 3.75 ns after the edge that raised it, which is before the bridge leaves reset, and never
again after the reset. Every bridge register takes the reset on the same edge, so the bridge either raises a request
with the transfer's own address, data and direction or raises none. Only a fall of ``presetn`` inside the setup and
hold window of the second synchronizer's first stage may act on either side of that edge, and every register, as well
as the choice not to take a transfer on the edge before the reset, follows that stage. A cut read returns no data and has no effect, because no read of the register map changes a register. A
cut write to ``BSTATUS`` does nothing that the reset does not do, since ``presetn`` clears ``SECTOR_CUT``.

The first transfer after ``presetn`` rises completes normally, with its own read data and ``pslverr``, and never with
the response of a cut transfer. Its setup phase may begin while the bridge is still in reset, and the bridge then takes
it in its access phase (section 3.1), on the fifth edge after ``presetn`` rises at the earliest. A transfer to a core
register completes on the fourth edge after the edge that takes it. It completes on the fifth where ``presetn`` held
no ``pclk`` edge while low, a request was high when the registers took the reset and the bridge takes the transfer on
the fifth edge after ``presetn`` rises, because the bridge first waits for the acknowledge of the cut request to fall.
After a pulse that holds no edge, a transfer whose setup phase is sampled on the second edge after the fall is
therefore taken on the fifth edge after the rise, completes on the ninth and is performed once.

``pready`` is high only in the access phase of a transfer that the bridge has taken, with ``psel`` and ``penable``
high, as long as the master ends a cut transfer as above.

4.3 Both resets
---------------

With both resets asserted the block is in its reset state as above. They may be released in either order.

4.4 Stopped APB clock
---------------------

``pclk`` may stop between transfers. The bridge sees a core reset only through its ``pclk`` synchronizers, so ``pclk``
must run from four ``pclk`` cycles before ``rst_n`` falls until ``BSTATUS.CORE_READY`` reads 1 again.

5. Test
=======

In scan shift both clock ports are driven at 100 MHz, ``test_mode`` and ``scan_en`` are 1, and eight chains run from
``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` turns every clock gate on and bypasses both reset synchronizers, so
that ``rst_n`` drives the core reset and the gates of ``smp_ready`` and ``dec_valid`` directly, and ``presetn`` the
bridge's reset. The synchronizer flops are not on a chain, and the last stage of the core reset synchronizer holds 0 in
test mode. A chain that passes from ``pclk`` flops to ``clk`` flops does so through a lockup latch. In functional mode
``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is don't-care.

6. Order of events that meet
============================

Where two events meet on one register or resource in the same ``clk`` cycle, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - events in one cycle
     - outcome
   * - a counter read and its increment
     - the read returns the value before the increment
   * - a write of 1 to ``STATUS.FRAMING_ERROR`` and a new framing error
     - the flag stays set
   * - a write of 1 to ``BSTATUS.SECTOR_CUT`` and a new cut (``pclk``)
     - the flag stays set
   * - a configuration write and the sector start that takes that copy
     - the write is refused
   * - a configuration write and the refresh of the shadow copy
     - the write is refused
   * - a write of 1 to ``CTRL.COMMIT`` while it reads 0, and a sector start
     - the sector takes the copy that was active before the write, and ``COMMIT`` stays pending for the next sector
   * - a write of 1 to ``CTRL.COMMIT`` while it reads 1, and the sector start that takes the committed copy
     - the write is refused, and ``COMMIT`` reads 0 afterwards
   * - a write to ``CTRL`` with ``COMMIT`` = 0, and the sector start that takes the committed copy
     - the write is taken, and ``COMMIT`` reads 0 afterwards
   * - a write of 1 to ``CTRL.COMMIT`` while the refresh of the shadow copy is pending
     - the write is refused, and the next sector takes the active copy
   * - a read of ``STATUS`` and the sector start that takes the committed copy
     - ``SHADOW_BUSY`` reads 1, and ``ACTIVE_COPY`` reads the copy that was active before the start
   * - a read of ``CTRL`` and the sector start that takes the committed copy
     - ``COMMIT`` reads 1
   * - a read of ``TAPS``, ``SHAPE`` or ``EVENTS`` and the sector start that takes the committed copy, or the refresh
     - the read returns the committed copy's value
   * - a sector start with no commit pending, and the refresh of the shadow copy
     - the sector takes the active copy, and the refresh takes place
   * - a core reset while the refresh of the shadow copy is pending
     - the refresh is dropped, and both copies take their reset values
   * - a read of a capture register and a capture
     - the read returns the value before the capture
   * - a write to ``CAPTURE`` and a window that would be captured
     - the write takes effect and the window is not captured. The window is judged with the ``MODE`` before the write,
       and the written ``MODE`` holds from the next window on
   * - a read of ``CAPTURE`` and a window that would be captured
     - the read returns the value before the capture, ``MODE`` included
   * - a write of 0 to ``CAPTURE.ARM`` that changes ``MODE``, and a window that would be captured
     - the window is not captured, the capture is disarmed, and ``CAPTURE`` reads the written ``MODE``
   * - the core entering reset and a capture
     - the reset wins, and ``CAPTURE`` and every capture register read 0 after it
   * - ``presetn`` asserted and a capture
     - the window is captured as without the bridge reset
   * - a write clearing ``CTRL.ENABLE`` and a beat offered
     - a beat transfers on the write's edge and on the next edge wherever ``smp_ready`` is high (section 2.1)

7. Changes from release 1.1
===========================

Release 1.2 adds ``CAPTURE.MODE`` and sets ``ID`` to 0x5444_0003. Everything else at the ports and registers is as in
release 1.1: the port list, the register map and its other fields, the latencies, the throughput and the counters. The
table lists the changes.

.. list-table::
   :header-rows: 1

   * - register or rule
     - release 1.1
     - release 1.2
   * - ``ID``
     - 0x5444_0002
     - 0x5444_0003
   * - ``CAPTURE`` bit 2
     - reads 0, ignores writes
     - ``MODE``, read and write, reset 0 by a core reset only (section 3.4)
   * - windows that the capture takes
     - the next with a nonzero syndrome
     - the same with ``MODE`` = 0, the next uncorrected one with ``MODE`` = 1
   * - a write to ``CAPTURE`` in the cycle of a window that would be captured
     - wins, the window is not captured
     - the same, judged with the ``MODE`` before the write, and the written ``MODE`` holds from the next window on

Firmware of release 1.1 that writes 0 to bit 2 of ``CAPTURE`` sees the capture of release 1.1. That release ignored
the bit, so firmware that writes all ones to ``CAPTURE`` now sets ``MODE``.
