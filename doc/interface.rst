Bhiwandi-PUW interface
======================

The engine has two input streams from the regionizer, one output stream to the jet builder, a register port on its own clock, and the test pins. This document gives what can be seen at those pins, fully enough to verify from. The arithmetic behind the weights is in the plan (Bhiwandi-PUW plan, sections Binning, Window, Distance and features, Network).

Ports
-----

====================  =====  ======  ===========================================================
port                  dir    width   use
====================  =====  ======  ===========================================================
``clk``               in     1       core clock, 0.998 ns
``rst_n``             in     1       core-domain reset, active low
``ch_valid``          in     1       charged stream word valid
``ch_ready``          out    1       engine can take a charged word
``ch_data``           in     64      charged stream word
``nu_valid``          in     1       neutral stream word valid
``nu_ready``          out    1       engine can take a neutral word
``nu_data``           in     64      neutral stream word
``wt_valid``          out    1       weight word valid
``wt_ready``          in     1       jet builder can take a weight word
``wt_data``           out    32      weight word
``reg_clk``           in     1       register-port clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``         in     1       register-domain reset, active low
``reg_req``           in     1       access request (4-phase)
``reg_ack``           out    1       access acknowledge (4-phase)
``reg_write``         in     1       1 for a write, 0 for a read
``reg_addr``          in     12      word address
``reg_wdata``         in     32      write data
``reg_rdata``         out    32      read data, valid while ``reg_ack`` is high
``test_mode``         in     1       1 in scan test, bypasses the reset synchronizers
``scan_en``           in     1       scan shift enable, opens every clock gate
``scan_in``           in     16      scan chain inputs (chain 15 is the register domain)
``scan_out``          out    16      scan chain outputs
====================  =====  ======  ===========================================================

In functional operation ``test_mode`` and ``scan_en`` are held low. The RTL leaves ``scan_in`` unread and drives ``scan_out`` low. The chains are stitched after placement.

Streams
-------

All three streams use valid/ready on ``clk``. A word is transferred on a rising edge of ``clk`` when valid and ready are both high. Once valid is high it must stay high, with the data unchanged, until the word is transferred. Ready may be low at any time and may depend on the engine's state, never on the same cycle's valid or data.

Input word
~~~~~~~~~~

Charged and neutral words have the same layout. Angles are in units of pi/720.

=======  =========  =========================================================
bits     field      meaning
=======  =========  =========================================================
13:0     ``pt``     transverse momentum, unsigned, 0.25 GeV per LSB
25:14    ``eta``    pseudorapidity, signed
36:26    ``phi``    azimuth, signed, from -720 to 719
39:37    ``pid``    particle identifier, not used by the engine
57:40               reserved, ignored
61:58    ``event``  low four bits of the event number
62       ``empty``  the word carries no candidate
63       ``last``   the word is the last of its event on this stream
=======  =========  =========================================================

A word with ``empty`` set is not a candidate. It ends the event when ``last`` is also set, and is otherwise ignored altogether: it neither starts an event nor takes the configuration snapshot. An event takes its number from its first word that is not ignored. Every event ends with exactly one ``last`` word on each stream, so an event without charged or without neutral candidates still ends with one empty ``last`` word. The regionizer sends the charged candidates of an event in falling ``pt`` order.

Output word
~~~~~~~~~~~

=======  ==========  =======================================================
bits     field       meaning
=======  ==========  =======================================================
7:0      ``weight``  pileup weight, unsigned, 255 is the largest
13:8     ``index``   the neutral's position among its event's neutrals
17:14    ``event``   the event number field of the neutral
31:18                zero
=======  ==========  =======================================================

``index`` counts the candidate words of the event on the neutral stream from 0, empty words not included. Only weighted neutrals give an output word, and they come out in the order in which the neutrals were accepted. ``wt_ready`` may be held low for any time; no weight is lost, and the engine stops taking neutrals once its internal buffers are full.

Event pairing
~~~~~~~~~~~~~

The charged words of an event are binned into one half of the charged banks. The event is closed when its charged ``last`` word has been binned, four cycles after it is taken. ``nu_ready`` is low until at least one closed event waits for its neutrals, so a neutral is never taken before the charged list of the oldest waiting event is complete. The oldest closed event whose neutral list has not ended is the expected event. Let ``d`` be the neutral word's event number minus the expected event's, modulo 16.

* ``d = 0``: the word belongs to the expected event. A candidate word is weighted if its index is below the cap N, and otherwise counted in ``CNT_OVER_CAP`` and not weighted. A ``last`` word ends the expected event's neutral list.
* ``d`` from 8 to 15: the word belongs to an older event whose charged candidates are gone. It is dropped, a candidate word is counted in ``CNT_UNPAIRED``, and a ``last`` word ends nothing.
* ``d`` from 1 to 7: the expected event's neutral list is ended with the neutrals it has. The word is then held and judged again against the next closed event, when there is one.

The cap N is 150 divided by the cycles per neutral, rounded down: 6 at 32 lanes and 5 at 28 lanes (``ID`` register). A charged event needs a free bank half. The engine holds ``ch_ready`` low after a ``last`` word while both halves are in use, and a half is freed once its event's neutral list has ended and its last neutral has been read from the banks. A charged event made of one empty ``last`` word still takes a half. The neutral queue never holds more than 2N neutrals, because only events that hold a bank half can queue them, so it is never full.

Each event takes a snapshot of ``CTRL.SET_SELECT``, ``ETA_ORIGIN``, ``PHI_ORIGIN``, ``BIN_SHIFT``, ``CONE`` and ``FEATURE_SHIFT`` when its first charged word is taken, and uses that snapshot for binning, the window, the distances, the features and the network. A register write during an event changes only the events that start after it.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the cycle in which a neutral is taken to the cycle in which its weight word is transferred, with ``wt_ready`` high and no earlier neutral still in the array. It is at most 68 cycles at any lane count, whatever neutrals follow it. A neutral word held for a later event (d from 1 to 7) is not bound by it. With both streams offering words back to back, an event with N or more neutrals takes at most 150 cycles of the engine's time, or one cycle per charged word when it has more than 150.

Register port
-------------

The port uses a 4-phase handshake on ``reg_clk``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until it sees ``reg_ack`` high.
2. The engine executes the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. For a write, ``reg_rdata`` is zero.
3. The host lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The host may raise ``reg_req`` again in the cycle after it sees ``reg_ack`` low.

``reg_ack`` rises at most 12 ``reg_clk`` cycles after ``reg_req`` for every access but a ``BIST`` start that runs, while no BIST runs and ``rst_n`` is high. ``COMMIT`` and ``FETCH`` wait for the array's gap cycle, which comes at least once every 29 core cycles, and stay within the same bound. An access that meets a BIST run is held until the run ends.

Addresses are word addresses. A read of an address not listed returns zero, and a write to it has no effect. Reads of ``COMMIT`` and ``FETCH`` return zero, and a write to ``ID`` has no effect.

=============  =================  ======  ==============================================================
address        name               access  fields
=============  =================  ======  ==============================================================
0x000          ``ID``             R       [7:0] LANES, [15:8] cap N, [31:16] 0x5057
0x001          ``CTRL``           RW      [0] SET_SELECT, [1] GATE_FORCE, 1 opens every clock gate with no change of function
0x002          ``STATUS``         R, W1C  see below
0x003          ``BIST``           RW      write [0] = 1 starts BIST, a write with [0] = 0 has no effect; read [9:0] failing macros
0x004          ``ETA_ORIGIN``     RW      [11:0] signed
0x005          ``PHI_ORIGIN``     RW      [10:0] signed, from -720 to 719; other values are forbidden
0x006          ``BIN_SHIFT``      RW      [2:0] ETA_SHIFT, [6:4] PHI_SHIFT (7 is refused), checked with ``CONE``
0x007          ``CONE``           RW      [14:0] DR2_CUT, checked with ``BIN_SHIFT``
0x008          ``FEATURE_SHIFT``  RW      [2:0]
0x010          ``CNT_BIN_FULL``   R, WC   charged candidates dropped because their bin held four
0x011          ``CNT_OUTSIDE``    R, WC   charged candidates outside the 8 x 16 bins
0x012          ``CNT_OVER_CAP``   R, WC   neutrals taken over the cap and not weighted
0x013          ``CNT_UNPAIRED``   R, WC   neutral candidates dropped for want of their charged event
0x014          ``CNT_WEIGHTS``    R, WC   weight words transferred
0x020 + k      ``STAGE[k]``       RW      k from 0 to 7: bits [32k+31:32k] of the 256-bit staging word
0x028          ``COMMIT``         W       [5:0] word address: the staging word is written there (see Resets)
0x029          ``FETCH``          W       [5:0] word address: that word is read into the staging word
0x100 + 64s    ``B1[s][u]``       RW      u from 0 to 15 at offset u: [15:0] signed layer-1 bias
0x110 + 64s    ``B2[s][v]``       RW      v from 0 to 7 at offset v: [15:0] signed layer-2 bias
0x118 + 64s    ``W3[s][v]``       RW      v from 0 to 7 at offset v: [7:0] signed layer-3 weight
0x120 + 64s    ``B3[s]``          RW      [15:0] signed layer-3 bias
0x121 + 64s    ``SHIFT[s]``       RW      [3:0] S1, [7:4] S2, [11:8] S3
=============  =================  ======  ==============================================================

``s`` is the weight set, 0 or 1. Fields not listed read as zero and are ignored on writes. The counters are 16 bits wide, stop at 0xFFFF, and are cleared by any write (WC). Every register but ``ID`` is cleared by a core reset. The weight memory keeps its contents through a reset.

``STATUS``

=====  ================  ==========================================================================
bit    name              meaning
=====  ================  ==========================================================================
0      ``SET0_BUSY``     an event in flight uses set 0
1      ``SET1_BUSY``     an event in flight uses set 1
2      ``SET0_LOADED``   a commit to set 0 was executed since reset or BIST
3      ``SET1_LOADED``   a commit to set 1 was executed since reset or BIST
4      ``ERR_SET_BUSY``  sticky: a commit or parameter write to a busy set was refused
5      ``ERR_CONE``      sticky: a ``BIN_SHIFT`` or ``CONE`` write was refused by the cone rule or for PHI_SHIFT 7
6      ``BIST_REFUSED``  sticky: a BIST start was refused because the engine was not idle
7      ``BIST_DONE``     sticky: a BIST run has ended
8      ``BIST_FAIL``     sticky: a BIST run found a fault
9      ``IDLE``          no event, neutral or untransferred weight word is in flight and no word is held
10     ``ERR_UNSTAGED``  sticky: a commit was refused because the staging word was not wholly written or fetched since the last core reset
=====  ================  ==========================================================================

Writing 1 to bits 4 to 8 and 10 clears them.

Weight sets
~~~~~~~~~~~

Set ``s`` is busy from the cycle after the first charged word of an event that took ``s`` until that event's bank half is freed and its last weight word has been transferred. Weight-memory words 32s to 32s+31 belong to set ``s``, as do ``B1[s]``, ``B2[s]``, ``W3[s]``, ``B3[s]`` and ``SHIFT[s]``. A ``COMMIT`` to a word of a busy set, or a write to a parameter of a busy set, is acknowledged at once, changes nothing and sets ``ERR_SET_BUSY``. Loads therefore go to the idle set, and software then changes ``SET_SELECT``, which takes effect at the next event's first charged word. ``FETCH`` is allowed at any time. Reads of the staging word return what the last write or ``FETCH`` left there.

``COMMIT`` and ``FETCH`` use the weight memory in a cycle in which the array does not read it: the gap cycle of a frame, or any cycle without a frame. A commit that meets the array's reads of the same word is therefore either before or after them, and only a commit to the idle set is executed, so no event sees a half-written set.

The memory layout of a set depends on LANES (L). Let n1 = ceil(640 / L) and n2 = ceil(128 / L). In word 32s + c, byte l (bits [8l+7:8l]) holds the weight of product p:

* for c below n1, p = cL + l, and the byte is layer-1 weight W1[u][i] with u = p div 40 and i = p mod 40, for p below 640;
* for c from n1 to n1 + n2 - 1, p = (c - n1)L + l, and the byte is layer-2 weight W2[v][u] with u = p div 8 and v = p mod 8, for p below 128.

All other bytes are ignored.

Cone rule
~~~~~~~~~

``DR2_CUT`` must not exceed the square of half the narrower bin, so a write to ``BIN_SHIFT`` or ``CONE`` is refused when the new pair of values breaks DR2_CUT <= 4^(m - 1), with m the smaller of ETA_SHIFT and PHI_SHIFT. With m = 0 only a cut of 0 is accepted. A ``BIN_SHIFT`` write with PHI_SHIFT 7 is refused as well, because the window cannot serve phi bins that span more than the ring (Bhiwandi-PUW plan, section Window). A refused write is acknowledged, changes nothing and sets ``ERR_CONE``. The rule is checked on both registers, so no order of writes can break it.

BIST
~~~~

Writing 1 to ``BIST`` bit 0 starts a March C- run over all ten memories if the engine is idle (``STATUS.IDLE``). The write is acknowledged when the run has ended. If the engine is not idle, the write is acknowledged at once, sets ``BIST_REFUSED`` and changes nothing else, so traffic goes on unharmed. During a run ``ch_ready`` and ``nu_ready`` are low and other register accesses wait. A run ends with every memory word zero, ``BIST_DONE`` set, ``BIST_FAIL`` set if a memory failed, and ``BIST`` bits [9:0] naming the failed memories (bits 0 to 7 the charged banks, 8 the neutral queue, 9 the weight memory). It also clears the bank halves, the queue, the event tracking, the counters and ``SET0_LOADED`` and ``SET1_LOADED``. Other registers keep their values. The streams need no resynchronization, because a run starts only between events.

Resets
------

Both resets are synchronized to their own clock and act synchronously, because the ASAP7 scan flip-flops have no asynchronous reset. A reset takes effect at the third rising edge of its clock after the pin falls and ends at the third rising edge after the pin rises, so a reset pulse must last at least three cycles of its clock. "While the reset is asserted" below means between those two edges, and "the first cycle after the reset" is the cycle that follows the second.

``rst_n`` resets the core domain alone. While it is asserted, ``ch_ready``, ``nu_ready`` and ``wt_valid`` are low. Events, neutrals and weights in flight are lost, and the registers return to their reset values. After the reset each stream drops its words up to and including the first ``last`` word, so both streams start again at an event boundary, and the pairing rule sorts out a stream that starts one event ahead of the other. During that drop ``nu_ready`` does not wait for a closed event, and a BIST run does not end it.

A core reset clears the staging word but not the weight memory. A ``COMMIT`` is therefore executed only if all eight ``STAGE`` registers have been written, or a ``FETCH`` executed, since the last core reset. Otherwise it is acknowledged at once, changes nothing and sets ``ERR_UNSTAGED``, so the weight memory never receives a word that was not wholly staged since that reset. A ``COMMIT`` to a busy set that is also unstaged sets both ``ERR_SET_BUSY`` and ``ERR_UNSTAGED``. After a core reset, software stages the whole word again before it commits.

A register access may meet a core reset at any phase of its handshake. Each access is executed at most once, and the outcome below does not depend on the length of the reset. The core raises its acknowledge only after it has executed an access, and keeps it high through a core reset until the request has fallen. An access that the core had not acknowledged when the reset took effect is executed after the reset as a new access, on the registers as the reset left them. Its first attempt changed no register. The one exception is a ``COMMIT`` whose memory write the core had already issued, so the word may hold the staged word. After the reset every such ``COMMIT`` is refused, because the reset cleared the staging word.

=================================================  =================================================================================================
phase when the core reset takes effect             outcome
=================================================  =================================================================================================
``reg_req`` high, core has not started the access  executed after the reset; a ``COMMIT`` is refused and sets ``ERR_UNSTAGED``
core executing a write, a read or a ``FETCH``      executed after the reset
core executing a ``COMMIT``                        refused after the reset with ``ERR_UNSTAGED``; the word holds its old contents or the staged word
core executing a ``BIST`` start                    run abandoned; the start is executed again after the reset
core acknowledged, ``reg_ack`` not yet high        executed before the reset; the handshake completes normally
``reg_ack`` high                                   executed before the reset; the handshake completes normally
=================================================  =================================================================================================

A BIST run that a core reset cuts short leaves the memories with part of the test patterns written, so their contents are lost. The start is still pending and is executed after the reset like any other, so a run starts again on the idle engine, or is refused with ``BIST_REFUSED`` if a stream word arrived meanwhile. When the run ends, every memory word is zero and ``BIST_DONE`` is set as usual, and ``reg_ack`` rises.

While the core reset is asserted, ``reg_ack`` rises only for an access that the core acknowledged before the reset took effect. The acknowledge passes a two-stage synchronizer and a register on ``reg_clk``, so ``reg_ack`` rises at the latest at the third rising edge of ``reg_clk`` after the reset takes effect. A request that rises while the core reset is asserted is held, and it is executed and acknowledged after the reset ends. The first access after the reset, including one whose ``reg_req`` rises in the first ``reg_clk`` cycle after it, is executed normally.

Both resets meet an access when the register reset takes effect while the core reset is asserted and at least one core cycle before it ends. The register reset's rules below then apply. An access in flight is executed or not, an access that the register reset withdrew is not executed, and a refused, abandoned or withdrawn one sets no ``STATUS`` bit. When the core reset ends first, or less than one core cycle after the register reset takes effect, the core may execute the access under the core reset's rules, ``STATUS`` bits included.

``reg_rst_n`` resets the register domain alone. While it is asserted ``reg_ack`` is low. An access in flight when it is asserted is either executed entirely or not at all, and a read has no side effect. After the reset ends, the register domain first waits until the core has finished any access it had seen and has lowered its acknowledge. The first request after the reset, even one raised in the first ``reg_clk`` cycle, is held until then and is then executed and acknowledged normally. A ``reg_req`` that is still high when the reset ends is a new access. So an acknowledge of an old access can never complete a new one.

=================================  =================================================================
``reg_rst_n`` asserted             outcome of the access in flight
=================================  =================================================================
``reg_req`` high, ``reg_ack`` low  executed or not, depending on whether the core had seen it
``reg_req`` and ``reg_ack`` high   executed
``reg_req`` low, ``reg_ack`` high  executed
=================================  =================================================================

Test
----

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n`` reach the flip-flops directly. ``scan_en`` high opens every clock gate and selects the scan input of every flip-flop on a chain. In shift both clocks run at 10 ns. There are 16 chains: chains 0 to 14 hold the core domain and chain 15 the register domain, so no chain changes clock. Synchronizer stages and reset synchronizers are not on a chain.
