Functional ECO puw_engine_eco1 on release 1.0's routed database
===============================================================

The ECO puts the core-reset fix of the register file (``eco/rtl.patch``)
into release 1.0's final database. Release 1.0 has no spare cells, so the
ECO adds cells and may change every layer. The steps are those of
``make eco1-only`` (``flow/eco1.mk``): the patched RTL is synthesized as
release 1.0 was, ``flow/eco_patch.py`` writes the patch against the routed
netlist, ``flow/eco1.tcl`` applies, places, stitches and routes it, and
``flow/eco1_timing.tcl`` mends setup and hold by cell flavour only. Every run
here used 12 threads on a 15-core machine (AMD EPYC, 4,890 BogoMIPS, 48 GB),
on the release 1.0 database of run clean-7.

The patch
---------

``flow/eco_patch.py`` simulates both netlists with the same 65,536 random
patterns, in which register outputs, ports and macro outputs are shared
variables. In half of the patterns each register bus of four bits or more
holds a small value, so that address decodes are met. A register whose data
input has another signature is changed, and the fan-in cone of each changed or
new register input is copied gate by gate from the resynthesized netlist, back
to nets that have a twin of the same signature (or of the inverted one, through
one inverter) in the routed netlist. Buffers of the resynthesized netlist are
left out. On release 1.0's synthesized netlist against its own placed database,
the same simulation found no changed register.

The patch changes the data inputs of ``core_ack`` (the acknowledge, merged by
synthesis with the ``DONE`` state), ``core_rdata[10]`` (``STATUS`` bit 10 in the
read data), ``state_q[0]``, ``state_q[2]`` and ``state_q[4]`` of the access
sequence and ``wm_req`` (the weight memory's request), and adds the eight
staging flags ``staged_q`` and the sticky bit ``unstaged_error_q``.

Runs
----

Run eco1-1 used the first patch (87 cells). Its first attempt was killed by
the kernel at 30% of the router's first pass, because release 1.0's whole
sign-off ran beside it: the router holds 34.5 GB at that point and peaked at
37.4 GB alone. The ECO was run again alone. It routed the 195 changed nets with
no violation in 26 minutes, and the flavour swaps took setup at SS from -11.6
ps (the new read path from ``cmd_address_q[6]`` to ``core_rdata[10]``) to +5.7
ps and hold at FF from +2.9 to +3.8 ps:

.. code-block:: text

   ECO1 before, slow: setup -11.6 ps (tns -11.6 ps), hold 8.1 ps (tns 0.0 ps)
   ECO1 before, fast: setup 271.8 ps (tns 0.0 ps), hold 2.9 ps (tns 0.0 ps)
   ECO1 after, slow: setup 5.7 ps (tns 0.0 ps), hold 8.1 ps (tns 0.0 ps)
   ECO1 after, fast: setup 271.8 ps (tns 0.0 ps), hold 3.8 ps (tns 0.0 ps)

Sign-off then failed three checks on one register, and passed the rest
(frozen, routing, DRC, LVS, IR and timing among them):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 909 s
           fail registers: 1 of 8015 registers' next states differ from the synthesised netlist: u_reg_file.wm_req
   FAIL  rtl          5 of 6 items passed, 1248 s
   FAIL  gatesim      23 of 24 items passed, 1311 s
           fail final/test=access_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR: cycle 77203, 77048.700 ns, COMMIT 005, reset 3 cycles, offset -3: COMMIT wrote zero word (STATUS 00000600, reg_ack rose after the reset)

The weight memory's request had kept its old cone. Its new term needs a
``COMMIT`` in the execute state to a free set with not all eight staging flags
set, and the old request is set there and the new one is not. No pattern met
that, so the signatures were equal. Our own check of the patched database,
which compares signatures under another seed, has the same blind spot. The
fix (commit 82e6ea8) takes as changed every register input whose resynthesized
cone reaches a new register.

Run eco1-dry2 applied the second patch and stopped after placement, and
sign-off's equiv on that database (45 to 83 s) still failed on ``wm_req``:
the copied cone had taken the routed netlist's old memory-access decode as the
twin of the new one, which differs only for an unstaged ``COMMIT``. The fix
(commit 08fd879) gives no twin to a net whose cone reaches a new register. The
third patch has 91 cells and removes 33 gates, and sign-off's equiv passed on
its placement-only database (run eco1-dry3):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 45 s

The frozen goals had been set from the first patch before run eco1-1. They
were set again from the third patch, by the same rule, before its first run
(``signoff/puw_engine_eco1.toml``).

Run eco1-2 is the third patch through the whole ECO (``make eco1-only`` at
commit 08fd879). Stage times, 12 threads: patch 41 s, route 1,882 s (detailed
route 28 min, peak 37.5 GB), timing 265 s, finish 368 s. The resynthesis of
the patched RTL took 205 s on one thread.

.. code-block:: text

   ECO1: 91 cells and 91 nets created, 6 register inputs reconnected
   ECO1: 0 hold buffers
   ECO1: new cells at most 3.57 um from their aims
   ECO1: 1176 fill cells taken out around the new cells
   ECO1: ECO window: 3592 nets have a pin within 2 um of a new cell
   ECO1: 201 nets to route
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   ECO1 before, slow: setup -4.7 ps (tns -4.7 ps), hold 8.2 ps (tns 0.0 ps)
   ECO1 before, fast: setup 271.8 ps (tns 0.0 ps), hold 2.9 ps (tns 0.0 ps)
   ECO1 setup: 1 cells moved to a faster flavour
   ECO1 hold: 1 cells moved to a slower flavour
   ECO1 after, slow: setup 5.7 ps (tns 0.0 ps), hold 8.2 ps (tns 0.0 ps)
   ECO1 after, fast: setup 271.8 ps (tns 0.0 ps), hold 3.8 ps (tns 0.0 ps)

The nine new flip-flops went into core-domain chains: seven staging flags
ahead of a ``bias1_q`` register on leaf net ``clknet_leaf_111_clk_regs``, the
eighth ahead of a network register on ``clknet_leaf_110_clk_regs``, and the
sticky bit ahead of ``sticky_q[1]`` on ``clknet_leaf_120_clk_regs``. The
placement-parasitics estimate found no new pin under the 15 ps hold margin,
so no hold buffer was added. The setup miss before the swaps was the new read
path into ``core_rdata[10]``.

Sign-off of the ECO level (``make signoff`` at commit 08fd879, run clean-7)
ended ``SIGNOFF PASS puw_engine_eco1: 29 passed``, frozen among them:

=================  ======  =====
frozen figure      result  goal
=================  ======  =====
cells added        91      127
cells removed      33      33
cells resized      1
cells moved        0       0
nets rerouted      273     3,719
=================  ======  =====

Equiv proved every register of the final netlist against the resynthesized
netlist (``PASS equiv 6 of 6``), and rtl, the gate-level bench from three
random starts and all ones, and the bench's twelve runs passed.

Not checked
-----------

The patch's twins rest on simulation, and only sign-off's equiv proves the
result. Our own signature check of the patched database (``make
eco1-patch-check``) compares signatures, so it has the blind spot that run
eco1-1 showed. It was not run on that database, which run eco1-2 replaced.
The goal on nets rerouted is a loose bound (3,719 against 273), because it
counts every net within 2 um of a new cell. Hold buffers were judged on
placement parasitics only, and none was needed.
