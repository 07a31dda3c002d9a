Clinker-VPE integration notes
=============================

The engine is delivered as one hardened block, ``vpe_top``, which contains four placements of the hardened lane ``vpe_lane``. A distribution-point chip places four engines, one for each quarter of the 2048-tone band, and each engine abuts the modem on its south edge. Engines share no logic. Each has separate resets, a register port and test ports, and the chip may drive the clocks of all four from one source.

Placement and pins
------------------

The block is 781.8 x 217.1 um in this revision, against a plan of about 600 x 172 um, because the lanes are larger than planned (specification, floorplan). The four tone-vector streams leave the long south edge in the modem's line-major order from west to east. Each line group holds that line's 24 bits of ``ds_in``, ``ds_out``, ``us_in`` and ``us_out``. The groups of lines 0, 2 and 3 span the lane of the same index; the group of line 1 spans the east part of lane 1 only, from about 386 um to 424 um. The stream handshake pins, ``clk_core`` and ``rst_core_n`` sit between the groups of lines 1 and 2. The error stream, the register port, ``clk_reg`` and ``rst_reg_n`` are on the west edge, and the scan and test pins on the north edge. The stream port budgets assume that the modem abuts the block.

The block routes signals on M1 to M7, and M8 and M9 carry power only. VDD and VSS are fed from bumps on a 50 um grid for each supply over the whole block, offset from each other by 25 um in x and in y. The specification gives the static drop budgets of the block grid and of the lanes, which add.

Clocks and resets
-----------------

``clk_core`` and ``clk_reg`` have no phase relation, and their periods in each mode are given in the specification. Each reset may be asserted at any time and released at any time relative to its clock, because the engine synchronizes both. The two resets are independent, and the interface description states what each does alone. After a core reset the modem must send a vector with ``_first`` set before its vectors are kept, and the backchannel handler must send a report that starts with ``err_first``.

Test
----

``test_mode`` stays high through shift and capture, ``scan_en`` is high in shift only, and both change only while both resets are asserted. ``test_mode`` keeps both internal resets released, and ``scan_en`` opens all clock gates. The block has 96 scan chains of at most 500 flops each, 16 of the top and 20 for each lane, and every chain stays within one clock domain. Chain 15 is clocked by ``clk_reg`` and every other chain by ``clk_core``.

The memory test runs at the functional clock with ``scan_en`` and ``test_mode`` low. It is started and read through the register port (BIST_CONTROL, STATUS and BIST_RESULT) and needs no test pins of the chip.

Views
-----

The hand-off views of the block and of the lane are GDS, LEF, Liberty, the netlist, SPEF and SDC for the modes ``func``, ``shift`` and ``bist``. Timing that rests on the memory macros is an estimate, because they have typical views only. None of the views has been built in this revision.
