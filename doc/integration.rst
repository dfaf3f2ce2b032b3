Bhiwandi-PUW integration notes
==============================

These notes are for placing ``puw_engine`` on the correlator die, one copy per detector region. The ports and their behaviour are in the Bhiwandi-PUW interface document, and the function and floorplan in the Bhiwandi-PUW plan.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/views``: the GDS, a LEF abstract, Liberty timing views at the slow and fast corners, the final netlist, the SPEF of each corner and the SDC of each mode. The Liberty views are written in one session per corner, because a session with several corners loaded gives the fast view the slow clock-to-output. The block's SRAM views are typical only, so every figure that rests on them carries a 10% derate and is an estimate.

Clocks and resets
-----------------

``clk`` enters at the middle of the west edge and must be driven at 0.998 ns with 30 ps of setup and 8 ps of hold uncertainty. ``reg_clk`` enters on the south edge at 10 ns and has no phase relation to ``clk``. Port budgets count from the mean clock arrival at the block's registers, so the die's tree should balance to that arrival and not to the pin.

On the routed block (run whole-1) the mean arrival of ``clk`` at the registers is 320 ps at SS, 233 ps at TT and 184 ps at FF after the pin, and the registers on port paths lie within 26 ps of it. ``reg_clk`` arrives 76 ps after its pin at SS.

Both resets are synchronized inside the block. A reset pulse must last at least three cycles of its own clock. ``rst_n`` and ``reg_rst_n`` may be applied in any order and alone, and the interface document gives the outcome of each.

Ports
-----

==============================  ========  ===================================================
interface                       edge      budget
==============================  ========  ===================================================
``ch_*``, ``nu_*``              west      450 ps in and out against ``clk``
``wt_*``                        east      400 ps in and out against ``clk``
``reg_*``                       south     5 ns in and out against ``reg_clk``
``test_mode``, ``scan_*``       south     4 ns in and out in scan shift
``clk``, ``rst_n``              west      middle of the edge
==============================  ========  ===================================================

Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output with a 10 fF load. Signals use M2 to M7 only, so the die may route over the block on M8 and M9 apart from the bump feed.

Power
-----

The block takes VDD and VSS from the die's bumps through its M8 and M9 straps. It is signed off with VDD and VSS bumps alternating on one 50 um array, at the worst offset of the array to the block, so any placement of the block under such an array is covered. The static drop limit is 3% per rail at 1.25 times the block's power-virus power, and the die's own drop adds to the block's. The die integrator must confirm the bump map before floorplanning, because a sparser map needs the grid and the routing redone.

Keep-out
--------

A 15 x 15 um region for the die's process monitor and thermal sensor lies inside the block, with its lower-left corner at 52% of the block width and 70% of its height. It holds no cells and no routing on M1 to M4. The die may place the monitor there and route to it on M5 and above.

Test
----

Scan has 16 chains, 15 on ``clk`` and one on ``reg_clk``, each between ``scan_in[k]`` and ``scan_out[k]``. In shift, both clocks run at 10 ns with ``test_mode`` and ``scan_en`` held high. Memory BIST is started and read through the register port (interface, BIST).
