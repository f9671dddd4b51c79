Trigger edge study on the routed release 1.3 top
================================================

Release 1.4 makes the trigger a rising edge of ``adc_cycle_start`` over valid
samples, adds ``START_HELD`` as ``SEQ_STATUS`` bit 18, and is built in the metal
layers of the routed release 1.3 top from its spare cells. This run records
how the change maps onto those cells before any routing. It was made with
``make te-study`` (and ``make te-study-equiv``) at commit ``117ceca``, on the
release 1.3 top that ``make harmonic top handoff`` built at commit ``5fb6b3d``
(routed DEF SHA-256 ``aadf8ffac9c39059...``, routed netlist ``c0dc8d0e1c255736...``).
Its folder is ``build/trigger_edge/study``, and every figure below comes from
it. The tables are written by ``scripts/eco_study.py`` (``study``, ``slack``
and ``estimate``) and copied here unchanged; the slack figures come from
``scripts/eco_study.tcl`` run in the router.

The mapping is ``eco/trigger_edge_mapping.txt``. It uses 13 spare cells in
three groups and adds 11 nets:

- ``spare_g20``, beside the input registers and the trigger NAND: ``cs_last``
  (``spare_g20_sdfrtp_1_0``, D through ``mux2_2``), the edge
  ``adc_cycle_start_q & !cs_last`` (``inv_2`` and ``nor2_2``) on the trigger
  NAND's input, ``START_HELD`` (``spare_g20_sdfrtp_1_1``, D through ``and2_2``,
  ``a21oi_2`` and ``nor2_2``) and the first buffer of its run to the read path
  (``buf_4``), 9 cells;
- ``spare_g26``: the second buffer of that run (``buf_4``), 1 cell;
- ``spare_g29``, beside the read path of ``u_regs.core_rdata[18]``: the term
  ``0xA05 & START_HELD & !return_valid`` (``nand2_2`` and ``or2_2``) and its
  join with the 1.3 value (``and2_2``), 3 cells.

Cut nets and their loads
------------------------

``adc_cycle_start_q`` drives one repeater (``load_slew7445``), whose net
``net7445`` has exactly one functional load, the trigger NAND ``_03858_``
(``!(adc_valid_q & adc_cycle_start_q)``), and the scan link to
``u_accum.phase[8]``. The mapping moves ``_03858_/A`` onto the edge and leaves
the scan link on the level.

.. list-table:: Loads of adc_cycle_start_q in the routed netlist
   :header-rows: 1

   * - Net
     - Pin
     - Cell
     - Load
     - Place (um)
   * - ``adc_cycle_start_q``
     - ``load_slew7445/A``
     - buf_12
     - repeater
     - 44, 744
   * - ``net7445``
     - ``_03858_/A``
     - nand2_2
     - function, cut
     - 84, 589
   * - ``net7445``
     - ``u_accum.phase[8]$_DFF_PP0_/SCD``
     - sdfrtp_1
     - scan link, kept
     - 167, 1098

Every net that synthesis computed from the cycle start, the valid flag and
``u_seq.loading`` alone lies behind that NAND, so cutting its input gives every
copy of the trigger and of ``start`` the edge. Four nets carry ``start`` and
five its complement.

.. list-table:: Nets computed from adc_cycle_start_q, adc_valid_q and u_seq.loading alone (the trigger and every copy of start)
   :header-rows: 1

   * - Net
     - Function
     - Driver
     - Cell
     - Loads
     - Place (um)
   * - ``net7445``
     - cycle start
     - ``load_slew7445``
     - buf_12
     - 2
     - 44, 744
   * - ``_00501_``
     - not start
     - ``_03859_``
     - or2_4
     - 9
     - 205, 562
   * - ``antnet17521``
     - not start
     - ``antbuf17522``
     - buf_6
     - 1
     - 390, 1070
   * - ``net12042``
     - not start
     - ``rebuffer12281``
     - inv_4
     - 1
     - 387, 554
   * - ``net14770``
     - not start
     - ``rebuffer15513``
     - buf_4
     - 1
     - 387, 812
   * - ``net14771``
     - not start
     - ``rebuffer15514``
     - buf_2
     - 7
     - 388, 1068
   * - ``_01393_``
     - not start or loading
     - ``_04703_``
     - and2_0
     - 1
     - 187, 570
   * - ``_01394_``
     - not start or loading
     - ``_04704_``
     - inv_4
     - 1
     - 421, 771
   * - ``net3593``
     - not start or loading
     - ``rebuffer3593``
     - inv_1
     - 2
     - 198, 570
   * - ``_00500_``
     - not trigger
     - ``_03858_``
     - nand2_2
     - 2
     - 84, 589
   * - ``net4960``
     - not trigger
     - ``rebuffer4960``
     - buf_1
     - 2
     - 185, 570
   * - ``net14235``
     - start
     - ``rebuffer14830``
     - inv_1
     - 1
     - 423, 1095
   * - ``net14236``
     - start
     - ``rebuffer14831``
     - inv_1
     - 2
     - 219, 570
   * - ``net3562``
     - start
     - ``rebuffer3562``
     - inv_1
     - 1
     - 401, 1068
   * - ``net3565``
     - start
     - ``rebuffer3565``
     - inv_4
     - 4
     - 264, 564
   * - ``net10878``
     - start or loading
     - ``rebuffer10878``
     - inv_2
     - 8
     - 189, 570
   * - ``net10879``
     - start or loading
     - ``rebuffer10879``
     - inv_8
     - 3
     - 203, 567

Bit 18 of the read value
~~~~~~~~~~~~~~~~~~~~~~~~

In the register port's read mux ``return_valid`` comes before the address
case. Synthesis built one net that is ``0xA05 & !return_valid``
(``_00634_``), but it stands beside the sequencer, 890 um south of the read
register. Near the read path the decode exists only without
``return_valid``. The mapping therefore takes ``net12086`` (``0xA05``) and
``net14966`` (``return_valid``), both within 40 um of ``spare_g29``, and
builds the priority itself: ``or2(nand2(0xA05, START_HELD), return_valid)``.
The select costs no spare cell beyond these two.

.. list-table:: Nets that decode address 0xA05 (u_regs.hold_addr), with and without return_valid
   :header-rows: 1

   * - Net
     - Function
     - Driver
     - Place (um)
     - Loads
   * - ``net12086``
     - 0xA05
     - ``rebuffer12325``
     - 377, 1185
     - 1
   * - ``net14219``
     - 0xA05
     - ``rebuffer14814``
     - 427, 1163
     - 1
   * - ``net3825``
     - 0xA05
     - ``rebuffer3825``
     - 426, 1163
     - 7
   * - ``net6287``
     - 0xA05
     - ``rebuffer6287``
     - 317, 1554
     - 1
   * - ``_00634_``
     - 0xA05 and not return_valid
     - ``_03984_``
     - 375, 545
     - 2
   * - ``_00633_``
     - not 0xA05
     - ``_03983_``
     - 314, 1554
     - 1
   * - ``net12085``
     - not 0xA05
     - ``rebuffer12324``
     - 376, 1399
     - 4
   * - ``net12087``
     - not 0xA05
     - ``rebuffer12326``
     - 376, 864
     - 1

.. list-table:: Copies of return_valid (u_station_gain2.request_valid)
   :header-rows: 1

   * - Net
     - Function
     - Driver
     - Place (um)
     - Loads
   * - ``_00631_``
     - return_valid
     - ``_03981_``
     - 303, 1514
     - 1
   * - ``net13962``
     - return_valid
     - ``rebuffer14557``
     - 433, 521
     - 12
   * - ``net13965``
     - return_valid
     - ``rebuffer14560``
     - 437, 1168
     - 7
   * - ``net1480``
     - not return_valid
     - ``rebuffer1480``
     - 865, 12
     - 2
   * - ``net1484``
     - return_valid
     - ``rebuffer1484``
     - 359, 18
     - 1
   * - ``net1487``
     - not return_valid
     - ``rebuffer1487``
     - 351, 1288
     - 4
   * - ``net1492``
     - return_valid
     - ``rebuffer1492``
     - 1074, 227
     - 2
   * - ``net1493``
     - return_valid
     - ``rebuffer1493``
     - 439, 1160
     - 2
   * - ``net14961``
     - not return_valid
     - ``rebuffer15823``
     - 360, 254
     - 1
   * - ``net14962``
     - return_valid
     - ``rebuffer15824``
     - 357, 494
     - 7
   * - ``net14963``
     - not return_valid
     - ``rebuffer15825``
     - 448, 529
     - 1
   * - ``net14964``
     - return_valid
     - ``rebuffer15826``
     - 447, 771
     - 2
   * - ``net14965``
     - not return_valid
     - ``rebuffer15827``
     - 447, 1010
     - 1
   * - ``net14966``
     - return_valid
     - ``rebuffer15828``
     - 404, 1013
     - 10
   * - ``net4945``
     - not return_valid
     - ``rebuffer4945``
     - 436, 1157
     - 10
   * - ``net6385``
     - return_valid
     - ``rebuffer6385``
     - 846, 12
     - 2
   * - ``net6386``
     - not return_valid
     - ``rebuffer6386``
     - 602, 12
     - 1
   * - ``net9241``
     - not return_valid
     - ``load_slew9241``
     - 1075, 18
     - 1
   * - ``net9692``
     - return_valid
     - ``load_slew9692``
     - 355, 1223
     - 4
   * - ``u_station_gain2.request_valid``
     - return_valid
     - ``u_station_gain2.request_valid$_DFF_PP0_``
     - 860, 15
     - 1

The D of ``u_regs.core_rdata[18]`` leaves its last gate (``_04327_``, the
1.3 value) at the middle of the west region and reaches the flop 380 um north
through two inverters and an antenna buffer. The mapping puts the new term
between the two inverters: ``and2(net6534, term_n)`` feeds ``rebuffer6535``,
so the long run to the flop, its driver and its antenna buffer stay as
routed.

.. list-table:: D of u_regs.core_rdata[18] (``u_regs.core_rdata[18]$_DFF_P_``, placed at 369, 1438 um), from the flop back to its last gate
   :header-rows: 1

   * - Net
     - Value
     - Driver
     - Cell
     - Place (um)
   * - ``antnet17385``
     - D of 1.3
     - ``antbuf17386``
     - buf_8
     - 374, 1440
   * - ``net6535``
     - D of 1.3
     - ``rebuffer6535``
     - inv_6
     - 371, 1059
   * - ``net6534``
     - not D of 1.3
     - ``rebuffer6534``
     - inv_2
     - 395, 1059
   * - ``_01017_``
     - D of 1.3
     - ``_04327_``
     - a221o_2
     - 390, 1059

Spare groups
------------

The groups of the west region are listed with the clock root of their flops
and their distance from each part of the change. Only flops whose clock traces
through buffers and clock gates to ``u_core_clock_mux`` may be used;
``spare_g42``'s flops hang on the ``clk_reg`` tree. ``spare_g20`` is 80 um
from the trigger NAND and ``spare_g29`` 49 um from the read chain; no single
group is near both, since they stand 840 um apart.

.. list-table:: Spare groups of the west region: clock of their flops and distance in um from their middle to the nearest cell of each part of the change
   :header-rows: 1

   * - Group
     - Middle (um)
     - Flop clock
     - input registers
     - trigger NAND
     - start copies
     - read chain
   * - ``spare_g29``
     - 349, 1086
     - clk_core
     - 648
     - 762
     - 70
     - 49
   * - ``spare_g20``
     - 46, 547
     - clk_core
     - 204
     - 80
     - 195
     - 838
   * - ``spare_g32``
     - 358, 1145
     - clk_core
     - 717
     - 831
     - 116
     - 99
   * - ``spare_g23``
     - 334, 607
     - clk_core
     - 432
     - 268
     - 112
     - 490
   * - ``spare_g22``
     - 374, 577
     - clk_core
     - 502
     - 302
     - 122
     - 485
   * - ``spare_g42``
     - 360, 1556
     - not clk_core (``u_reg_clock_mux.u_cell``)
     - 1129
     - 1243
     - 525
     - 130
   * - ``spare_g41``
     - 267, 1477
     - clk_core
     - 957
     - 1071
     - 539
     - 144
   * - ``spare_g26``
     - 115, 857
     - clk_core
     - 186
     - 300
     - 391
     - 458
   * - ``spare_g39``
     - 194, 1466
     - clk_core
     - 874
     - 988
     - 601
     - 206
   * - ``spare_g28``
     - 29, 1018
     - clk_core
     - 272
     - 484
     - 422
     - 385
   * - ``spare_g14``
     - 194, 286
     - clk_core
     - 613
     - 413
     - 309
     - 951
   * - ``spare_g27``
     - 546, 846
     - clk_core
     - 605
     - 719
     - 366
     - 364
   * - ``spare_g43``
     - 557, 1657
     - clk_core
     - 1427
     - 1541
     - 695
     - 399
   * - ``spare_g10``
     - 194, 188
     - clk_core
     - 711
     - 511
     - 407
     - 1049
   * - ``spare_g08``
     - 208, 96
     - clk_core
     - 818
     - 618
     - 485
     - 1127
   * - ``spare_g38``
     - 37, 1246
     - clk_core
     - 496
     - 704
     - 538
     - 521
   * - ``spare_g07``
     - 185, 66
     - clk_core
     - 824
     - 624
     - 538
     - 1180
   * - ``spare_g00``
     - 594, 17
     - clk_core
     - 1283
     - 1082
     - 878
     - 1242

Both flops take ``RESET_B`` from ``net12951``, a buffered copy of
``core_rst_sync_n`` that resets the sequencer's read address registers, 23 um
from the flops. The input registers' own reset net (``net9577``) is about
200 um away. The study checks the copy by function: it is
``test_mode ? core_rst_n : u_core_reset_sync.stage2`` through buffers alone.
The flops keep their clock leaf, ``SCE`` and ``SCD``, and their ``Q`` nets stay
in the scan chain.

.. list-table:: Spare flops of the mapping: clock leaf and its root, reset, output (the scan link stays on Q)
   :header-rows: 1

   * - Flop
     - Clock leaf
     - Clock root
     - RESET_B
     - Q
   * - ``spare_g20_sdfrtp_1_0``
     - ``clknet_leaf_2_clock_tap_west_south_net``
     - ``u_core_clock_mux.u_cell``
     - ``net12951`` (copy of core_rst_sync_n)
     - ``spare_g20_sdfrtp_1_0_scan_q``
   * - ``spare_g20_sdfrtp_1_1``
     - ``clknet_leaf_2_clock_tap_west_south_net``
     - ``u_core_clock_mux.u_cell``
     - ``net12951`` (copy of core_rst_sync_n)
     - ``spare_g20_sdfrtp_1_1_scan_q``

.. list-table:: Spare cells of the mapping, their place and the inputs left on their tie net
   :header-rows: 1

   * - Instance
     - Cell
     - Place (um)
     - Inputs left tied
   * - ``spare_g20_a21oi_2_0``
     - a21oi_2
     - 40, 548
     - none
   * - ``spare_g20_and2_2_0``
     - and2_2
     - 46, 548
     - none
   * - ``spare_g20_buf_4_0``
     - buf_4
     - 49, 548
     - none
   * - ``spare_g20_inv_2_0``
     - inv_2
     - 46, 545
     - none
   * - ``spare_g20_mux2_2_0``
     - mux2_2
     - 32, 548
     - none
   * - ``spare_g20_nor2_2_0``
     - nor2_2
     - 51, 548
     - none
   * - ``spare_g20_nor2_2_1``
     - nor2_2
     - 54, 548
     - none
   * - ``spare_g20_sdfrtp_1_0``
     - sdfrtp_1
     - 35, 545
     - none
   * - ``spare_g20_sdfrtp_1_1``
     - sdfrtp_1
     - 58, 545
     - none
   * - ``spare_g26_buf_4_0``
     - buf_4
     - 119, 858
     - none
   * - ``spare_g29_and2_2_0``
     - and2_2
     - 346, 1087
     - none
   * - ``spare_g29_nand2_2_0``
     - nand2_2
     - 354, 1084
     - none
   * - ``spare_g29_or2_2_0``
     - or2_2
     - 356, 1087
     - none

Mapping
-------

The distance column gives how far the cell stands from the nearest wire or
pin of the existing net that it joins. The longest new connections are the
start copy ``net3565`` (227 um) and the two halves of the ``START_HELD`` run.
The nearer start copy ``net14236`` was tried first and dropped, because its
``inv_1`` driver reached 0.526 ns of slew on the placement estimate, over the
0.5 ns limit of the constraints. A single ``buf_4`` on the whole 840 um run
reached 0.649 ns, so ``spare_g26``'s buffer splits it.

.. list-table:: The mapping pin by pin, with the distance in um from the cell to the nearest wire or pin of an existing net
   :header-rows: 1

   * - Instance
     - Pin
     - Direction
     - From net
     - To net
     - Distance (um)
   * - ``spare_g20_mux2_2_0``
     - A0
     - input
     - ``spare_g20_one``
     - ``spare_g20_sdfrtp_1_0_scan_q``
     - 5
   * - ``spare_g20_mux2_2_0``
     - A1
     - input
     - ``spare_g20_zero``
     - ``net7445``
     - 7
   * - ``spare_g20_mux2_2_0``
     - S
     - input
     - ``spare_g20_one``
     - ``net8043``
     - 14
   * - ``spare_g20_mux2_2_0``
     - X
     - output
     - open
     - ``cycle_start_last_next``
     - new net
   * - ``spare_g20_sdfrtp_1_0``
     - D
     - input
     - ``spare_g20_zero``
     - ``cycle_start_last_next``
     - new net
   * - ``spare_g20_sdfrtp_1_0``
     - RESET_B
     - input
     - ``spare_g20_one``
     - ``net12951``
     - 23
   * - ``spare_g20_inv_2_0``
     - A
     - input
     - ``spare_g20_one``
     - ``net7445``
     - 9
   * - ``spare_g20_inv_2_0``
     - Y
     - output
     - open
     - ``cycle_start_inverted``
     - new net
   * - ``spare_g20_nor2_2_0``
     - A
     - input
     - ``spare_g20_one``
     - ``cycle_start_inverted``
     - new net
   * - ``spare_g20_nor2_2_0``
     - B
     - input
     - ``spare_g20_zero``
     - ``spare_g20_sdfrtp_1_0_scan_q``
     - 4
   * - ``spare_g20_nor2_2_0``
     - Y
     - output
     - open
     - ``cycle_start_edge``
     - new net
   * - ``_03858_``
     - A
     - input
     - ``net7445``
     - ``cycle_start_edge``
     - new net
   * - ``spare_g20_and2_2_0``
     - A
     - input
     - ``spare_g20_one``
     - ``net8043``
     - 14
   * - ``spare_g20_and2_2_0``
     - B
     - input
     - ``spare_g20_zero``
     - ``spare_g20_sdfrtp_1_0_scan_q``
     - 4
   * - ``spare_g20_and2_2_0``
     - X
     - output
     - open
     - ``valid_cycle_start_last``
     - new net
   * - ``spare_g20_a21oi_2_0``
     - A1
     - input
     - ``spare_g20_zero``
     - ``valid_cycle_start_last``
     - new net
   * - ``spare_g20_a21oi_2_0``
     - A2
     - input
     - ``spare_g20_one``
     - ``net7445``
     - 7
   * - ``spare_g20_a21oi_2_0``
     - B1
     - input
     - ``spare_g20_zero``
     - ``spare_g20_sdfrtp_1_1_scan_q``
     - 9
   * - ``spare_g20_a21oi_2_0``
     - Y
     - output
     - open
     - ``start_held_or_set_n``
     - new net
   * - ``spare_g20_nor2_2_1``
     - A
     - input
     - ``spare_g20_one``
     - ``net3565``
     - 227
   * - ``spare_g20_nor2_2_1``
     - B
     - input
     - ``spare_g20_zero``
     - ``start_held_or_set_n``
     - new net
   * - ``spare_g20_nor2_2_1``
     - Y
     - output
     - open
     - ``start_held_next``
     - new net
   * - ``spare_g20_sdfrtp_1_1``
     - D
     - input
     - ``spare_g20_zero``
     - ``start_held_next``
     - new net
   * - ``spare_g20_sdfrtp_1_1``
     - RESET_B
     - input
     - ``spare_g20_one``
     - ``net12951``
     - 23
   * - ``spare_g20_buf_4_0``
     - A
     - input
     - ``spare_g20_zero``
     - ``spare_g20_sdfrtp_1_1_scan_q``
     - 9
   * - ``spare_g20_buf_4_0``
     - X
     - output
     - open
     - ``start_held_west``
     - new net
   * - ``spare_g26_buf_4_0``
     - A
     - input
     - ``spare_g26_zero``
     - ``start_held_west``
     - new net
   * - ``spare_g26_buf_4_0``
     - X
     - output
     - open
     - ``start_held_read``
     - new net
   * - ``spare_g29_nand2_2_0``
     - A
     - input
     - ``spare_g29_one``
     - ``net12086``
     - 30
   * - ``spare_g29_nand2_2_0``
     - B
     - input
     - ``spare_g29_zero``
     - ``start_held_read``
     - new net
   * - ``spare_g29_nand2_2_0``
     - Y
     - output
     - open
     - ``start_held_selected_n``
     - new net
   * - ``spare_g29_or2_2_0``
     - A
     - input
     - ``spare_g29_one``
     - ``start_held_selected_n``
     - new net
   * - ``spare_g29_or2_2_0``
     - B
     - input
     - ``spare_g29_zero``
     - ``net14966``
     - 38
   * - ``spare_g29_or2_2_0``
     - X
     - output
     - open
     - ``seq_status_bit18_n``
     - new net
   * - ``spare_g29_and2_2_0``
     - A
     - input
     - ``spare_g29_one``
     - ``net6534``
     - 52
   * - ``spare_g29_and2_2_0``
     - B
     - input
     - ``spare_g29_zero``
     - ``seq_status_bit18_n``
     - new net
   * - ``spare_g29_and2_2_0``
     - X
     - output
     - open
     - ``core_rdata18_next_n``
     - new net
   * - ``rebuffer6535``
     - A
     - input
     - ``net6534``
     - ``core_rdata18_next_n``
     - new net

.. list-table:: New nets, their pins and the half-perimeter of their pins' box
   :header-rows: 1

   * - Net
     - Pins
     - Span (um)
   * - ``core_rdata18_next_n``
     - ``spare_g29_and2_2_0/X`` ``rebuffer6535/A``
     - 52
   * - ``cycle_start_edge``
     - ``spare_g20_nor2_2_0/Y`` ``_03858_/A``
     - 73
   * - ``cycle_start_inverted``
     - ``spare_g20_inv_2_0/Y`` ``spare_g20_nor2_2_0/A``
     - 8
   * - ``cycle_start_last_next``
     - ``spare_g20_mux2_2_0/X`` ``spare_g20_sdfrtp_1_0/D``
     - 5
   * - ``seq_status_bit18_n``
     - ``spare_g29_or2_2_0/X`` ``spare_g29_and2_2_0/B``
     - 10
   * - ``start_held_next``
     - ``spare_g20_nor2_2_1/Y`` ``spare_g20_sdfrtp_1_1/D``
     - 7
   * - ``start_held_or_set_n``
     - ``spare_g20_a21oi_2_0/Y`` ``spare_g20_nor2_2_1/B``
     - 14
   * - ``start_held_read``
     - ``spare_g26_buf_4_0/X`` ``spare_g29_nand2_2_0/B``
     - 461
   * - ``start_held_selected_n``
     - ``spare_g29_nand2_2_0/Y`` ``spare_g29_or2_2_0/A``
     - 5
   * - ``start_held_west``
     - ``spare_g20_buf_4_0/X`` ``spare_g26_buf_4_0/A``
     - 380
   * - ``valid_cycle_start_last``
     - ``spare_g20_and2_2_0/X`` ``spare_g20_a21oi_2_0/A1``
     - 6

Note that the spare gates and their tie nets carry ``dont_touch`` in the
released database. The layout stage has to lift it from the 13 used cells
and the five tie nets that lose pins (``spare_g20_one``, ``spare_g20_zero``,
``spare_g26_zero``, ``spare_g29_one``, ``spare_g29_zero``) before it moves a
pin, as the study's estimate does in memory.

Proof before routing
--------------------

``make te-mapping-check`` applies the mapping to a copy of the routed
netlist and compares each changed next state, with cell functions read from
the kit's Liberty (ss_100C_1v60), over every combination of its boundary
nets. ``core_rdata[18]`` is compared with its 1.3 D cone, which release 1.3's
sign-off proved against its RTL, replaced by ``START_HELD`` where the address
is ``0xA05`` and ``return_valid`` is low:

.. code-block:: none

   PASS cs_last next state: equal in all 8 cases of 3 boundary nets
   PASS START_HELD next state: equal in all 32 cases of 5 boundary nets
   PASS cs_last reset is core_rst_sync_n: equal in all 16 cases of 4 boundary nets
   PASS START_HELD reset is core_rst_sync_n: equal in all 16 cases of 4 boundary nets
   PASS trigger copies: 16 nets of the trigger and start each equal their release 1.3 function with the cycle start replaced by its edge, in all 16 cases
   PASS cycle start: its 6 loads are repeaters, scan links and the new cells
   PASS reach of the change: besides the trigger's copies, only the D pins of cs_last, START_HELD and u_regs.core_rdata[18] lie behind the 12 changed nets
   mapping: u_regs.core_rdata[18] D over 18 boundary nets, 262144 cases
   PASS u_regs.core_rdata[18] next value (return_valid first, START_HELD at 0xA05): equal in all 262144 cases of 18 boundary nets
   PASS written netlist: all 13494 instances read back as mapped
   mapping: PASS

``make te-mapping-check-bad`` runs the same check on two bad mappings made
from the committed one, and fails unless each is refused for its own reason.
Without ``return_valid`` in bit 18 (finding RE-1), the OR gate's input stays
on its tie net:

.. code-block:: none

   FAIL u_regs.core_rdata[18] next value (return_valid first, START_HELD at 0xA05): differs in 8 of 262144 cases, first at u_regs.bp_last[2]=0, u_regs.hold_addr[0]=1, u_regs.hold_addr[10]=0, u_regs.hold_addr[11]=1, u_regs.hold_addr[1]=0, u_regs.hold_addr[2]=1, u_regs.hold_addr[3]=0, u_regs.hold_addr[4]=0, u_regs.hold_addr[5]=0, u_regs.hold_addr[6]=0, u_regs.hold_addr[7]=0, u_regs.hold_addr[8]=0, u_regs.hold_addr[9]=1, u_regs.phase_start[18]=0, u_station_gain2.request_data[18]=0, u_station_gain2.request_valid=1, u_summer.clip_count[18]=0, START_HELD=1
   no_return_valid: FAIL (1)
   FAIL START_HELD next state: differs in 2 of 32 cases, first at adc_cycle_start_q=1, adc_valid_q=1, cs_last=1, u_seq.loading=0, START_HELD=0
   FAIL cycle start: functional loads still on the level: _03858_/A
   level_trigger: FAIL (18)

The first case found without ``return_valid`` is the one of finding RE-1: a
table word returning (``return_valid`` high, its bit 18 low) while the held
address is ``0xA05`` and ``START_HELD`` is set. With the trigger NAND left on
the level, all 16 copies of the trigger and of ``start`` fail, and so does
``START_HELD``, whose clear follows ``start``.

The equivalence of the whole mapped netlist with the patched sources
(``make te-study-equiv``, through the project's equivalence call with the
SRAMs, PLL and partitions as boxes and every clock port listed) was run
afterwards, at commit ``b26d78b``, once the patched sources and their
synthesis (``make te-src te-synth`` at ``a594538``) existed. It ends
equivalent (exit 0) in 17 s, with the scan inputs held at 0 and registers
free, and with the ten SRAM, PLL and partition instances compared at their
pins (folder ``build/trigger_edge/study/equiv``).

The same call on the mapped netlist against the unpatched release 1.3
sources ends not equivalent (exit 1), as it must, and the unchanged routed
netlist against those sources is proved equivalent (exit 0). Both of these
were run before the patched sources existed, at ``117ceca``.

Slack of release 1.3
--------------------

Each mode and corner was timed in a session of its own on ``7_fill.odb``
with the flow's extraction (the kit's maximum rules at ss_100C_1v60, minimum
at ff_n40C_1v95; tt_025C_1v80 extracted in its session with the nominal
rules), as sign-off times one corner at a time. Each figure is the worst path
through the net or pin, so it is the 1.3 margin that the change spends. The
tightest is 0.150 ns of hold at tt_025C_1v80 in ``scan_capture`` through
``adc_valid_q``'s repeater net, from the input port. The read path of bit 18
has 2.330 ns of setup on the 10 ns bound of the register port's held address.

.. list-table:: Worst slack in ns through each net and cut pin of the change on the routed release 1.3 top
   :header-rows: 1

   * - Net or pin
     - func setup ss
     - func hold ss
     - func hold ff
     - scan_shift setup ss
     - scan_shift hold ss
     - scan_shift hold ff
     - scan_capture setup ss
     - scan_capture hold tt
     - scan_capture hold ss
     - scan_capture hold ff
   * - cut pin ``_03858_/A``
     - 5.153
     - 1.679
     - 0.498
     - 41.820
     - 3.263
     - 1.078
     - 41.820
     - 0.661
     - 1.679
     - 0.498
   * - cut pin ``rebuffer6535/A``
     - 2.330
     - 1.813
     - 0.499
     - 40.919
     - no path
     - no path
     - 40.919
     - 0.462
     - 1.813
     - 0.499
   * - ``net12086``
     - 2.642
     - no path
     - no path
     - 42.215
     - no path
     - no path
     - 42.215
     - 1.101
     - 3.406
     - 1.035
   * - ``net12951``
     - 8.658
     - 2.697
     - 0.932
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``net14966``
     - 4.252
     - 3.125
     - 1.007
     - 40.919
     - 4.140
     - 1.373
     - 40.919
     - 0.358
     - 3.125
     - 1.007
   * - ``net3565``
     - 6.857
     - 2.040
     - 0.632
     - 43.524
     - 4.627
     - 1.521
     - 43.524
     - 0.474
     - 2.040
     - 0.632
   * - ``net6534``
     - 2.330
     - 1.813
     - 0.499
     - 40.919
     - no path
     - no path
     - 40.919
     - 0.462
     - 1.813
     - 0.499
   * - ``net7445``
     - 5.153
     - 1.028
     - 0.263
     - 41.820
     - 1.028
     - 0.263
     - 41.820
     - 0.376
     - 1.028
     - 0.263
   * - ``net8043``
     - 5.212
     - 1.067
     - 0.282
     - 41.879
     - 1.306
     - 0.354
     - 41.879
     - 0.150
     - 1.067
     - 0.282
   * - ``spare_g20_sdfrtp_1_0_scan_q``
     - 11.386
     - 0.959
     - 0.248
     - 48.053
     - 0.959
     - 0.248
     - 48.053
     - 0.401
     - 0.959
     - 0.248
   * - ``spare_g20_sdfrtp_1_1_scan_q``
     - 11.105
     - 1.190
     - 0.329
     - 47.772
     - 1.190
     - 0.329
     - 47.772
     - 0.476
     - 1.190
     - 0.329

.. list-table:: Worst func paths through each net and cut pin: setup at ss_100C_1v60, hold at ff_n40C_1v95
   :header-rows: 1

   * - Net or pin
     - Setup path
     - Hold path
   * - ``_03858_/A``
     - ``adc_cycle_start_q$_DFF_PP0_/Q`` to ``u_seq.status_segment[6]$_DFFE_PP0P_/D``
     - ``adc_cycle_start_q$_DFF_PP0_/Q`` to ``u_seq.read_address[4]$_DFF_PP0_/D``
   * - ``rebuffer6535/A``
     - ``u_regs.hold_addr[10]$_DFF_P_/Q`` to ``u_regs.core_rdata[18]$_DFF_P_/D``
     - ``u_regs.phase_start[18]$_DFF_PP0_/Q`` to ``u_regs.core_rdata[18]$_DFF_P_/D``
   * - ``net12086``
     - ``u_regs.hold_addr[10]$_DFF_P_/Q`` to ``u_regs.core_rdata[17]$_DFF_P_/D``
     - no path
   * - ``net12951``
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_seq.segment[4]$_DFFE_PP0P_/RESET_B``
     - ``u_core_reset_sync.stage2$_DFF_PN0_/Q`` to ``u_seq.read_address[4]$_DFF_PP0_/RESET_B``
   * - ``net14966``
     - ``u_station_gain2.request_valid$_DFF_PP0_/Q`` to ``u_regs.core_rdata[18]$_DFF_P_/D``
     - ``u_station_gain2.request_valid$_DFF_PP0_/Q`` to ``u_regs.core_rdata[13]$_DFF_P_/D``
   * - ``net3565``
     - ``adc_cycle_start_q$_DFF_PP0_/Q`` to ``u_seq.u_work_gate.u_cell/GATE``
     - ``adc_valid_q$_DFF_PP0_/Q`` to ``u_seq.bp_read_en$_DFF_P_/D``
   * - ``net6534``
     - ``u_regs.hold_addr[10]$_DFF_P_/Q`` to ``u_regs.core_rdata[18]$_DFF_P_/D``
     - ``u_regs.phase_start[18]$_DFF_PP0_/Q`` to ``u_regs.core_rdata[18]$_DFF_P_/D``
   * - ``net7445``
     - ``adc_cycle_start_q$_DFF_PP0_/Q`` to ``u_seq.status_segment[6]$_DFFE_PP0P_/D``
     - ``adc_cycle_start_q$_DFF_PP0_/Q`` to ``u_accum.phase[8]$_DFF_PP0_/SCD``
   * - ``net8043``
     - ``adc_valid_q$_DFF_PP0_/Q`` to ``u_seq.status_segment[6]$_DFFE_PP0P_/D``
     - ``adc_valid_q$_DFF_PP0_/Q`` to ``smp_valid$_DFF_PP0_/D``
   * - ``spare_g20_sdfrtp_1_0_scan_q``
     - ``spare_g20_sdfrtp_1_0/Q`` to ``spare_g20_sdfrtp_1_1/SCD``
     - ``spare_g20_sdfrtp_1_0/Q`` to ``spare_g20_sdfrtp_1_1/SCD``
   * - ``spare_g20_sdfrtp_1_1_scan_q``
     - ``spare_g20_sdfrtp_1_1/Q`` to ``u_seq.segment[2]$_DFFE_PP0P_/SCD``
     - ``spare_g20_sdfrtp_1_1/Q`` to ``u_seq.segment[2]$_DFFE_PP0P_/SCD``

Placement estimate with the mapping
-----------------------------------

Before any routing, the mapping was applied to the database in memory and
every net estimated from placement, in ``func`` at ss_100C_1v60 and
ff_n40C_1v95, once before and once after. The figures are estimates and not
sign-off's: the routed wires are set aside on both sides of the comparison.
The largest slew on a changed or new net is 0.390 ns (``net3565``), the
lowest setup slack 1.886 ns (the held address into ``core_rdata[18]``, which
the new AND gate slows by 0.49 ns), and the lowest hold slack at ff_n40C_1v95
0.248 ns.

.. list-table:: Placement estimate of func before and after the mapping: largest slew on the net's pins at ss_100C_1v60 and worst slack through the net, in ns
   :header-rows: 1

   * - Net
     - Slew after
     - Setup ss before
     - Setup ss after
     - Hold ss before
     - Hold ss after
     - Hold ff before
     - Hold ff after
   * - ``net12086``
     - 0.247
     - 2.763
     - 2.735
     - no path
     - no path
     - no path
     - no path
   * - ``net12951``
     - 0.358
     - 8.654
     - 8.505
     - 2.725
     - 2.773
     - 0.981
     - 1.006
   * - ``net14966``
     - 0.21
     - 4.223
     - 3.761
     - 3.225
     - 3.243
     - 1.223
     - 1.230
   * - ``net3565``
     - 0.39
     - 7.039
     - 6.296
     - 2.003
     - 2.105
     - 0.637
     - 0.677
   * - ``net6534``
     - 0.116
     - 2.379
     - 1.886
     - 1.671
     - 2.116
     - 0.507
     - 0.642
   * - ``net7445``
     - 0.247
     - 5.455
     - 4.903
     - 1.019
     - 0.987
     - 0.274
     - 0.248
   * - ``net8043``
     - 0.308
     - 5.498
     - 5.394
     - 1.125
     - 1.033
     - 0.347
     - 0.262
   * - ``spare_g20_sdfrtp_1_0_scan_q``
     - 0.219
     - 11.393
     - 5.241
     - 0.954
     - 1.084
     - 0.250
     - 0.305
   * - ``spare_g20_sdfrtp_1_1_scan_q``
     - 0.2
     - 11.101
     - 8.472
     - 1.198
     - 1.049
     - 0.343
     - 0.290
   * - ``cycle_start_last_next``
     - 0.085
     - 
     - 10.092
     - 
     - 1.013
     - 
     - 0.262
   * - ``cycle_start_inverted``
     - 0.064
     - 
     - 4.903
     - 
     - 1.853
     - 
     - 0.564
   * - ``cycle_start_edge``
     - 0.331
     - 
     - 4.903
     - 
     - 1.853
     - 
     - 0.564
   * - ``valid_cycle_start_last``
     - 0.091
     - 
     - 10.024
     - 
     - 1.271
     - 
     - 0.336
   * - ``start_held_or_set_n``
     - 0.199
     - 
     - 10.024
     - 
     - 0.987
     - 
     - 0.248
   * - ``start_held_next``
     - 0.095
     - 
     - 8.553
     - 
     - 0.987
     - 
     - 0.248
   * - ``start_held_west``
     - 0.306
     - 
     - 8.472
     - 
     - 2.507
     - 
     - 0.912
   * - ``start_held_read``
     - 0.374
     - 
     - 8.472
     - 
     - 2.507
     - 
     - 0.912
   * - ``start_held_selected_n``
     - 0.071
     - 
     - 3.191
     - 
     - 2.507
     - 
     - 0.912
   * - ``seq_status_bit18_n``
     - 0.112
     - 
     - 3.191
     - 
     - 2.507
     - 
     - 0.912
   * - ``core_rdata18_next_n``
     - 0.209
     - 
     - 1.886
     - 
     - 2.116
     - 
     - 0.642

Nets rerouted
-------------

The change itself touches 25 nets: 9 existing nets whose pins move, 11 new
nets, and 5 tie nets that lose pins. Each new connection is taken as an L
from the spare cell to the nearest point of its net, 2,554 um in all, and
every other net with wire in a 6.9 um routing cell that such an L crosses
is counted as a neighbour that the router may rip up: 923 nets. The bound for
the goal ``nets_rerouted`` is their sum, **948**. The router is expected to
move far fewer, since it rips up a neighbour only where a new wire needs its
track. The release 1.1 ECO moved 3,161 nets, but it placed 1,488 cells and
repaired timing afterwards, which this change does not do.

.. list-table:: Nets that the route of the change can touch
   :header-rows: 1

   * - Nets
     - Count
   * - existing nets whose pins move
     - 9
   * - new nets
     - 11
   * - tie nets that lose pins
     - 5
   * - other nets with wires in the 6.9 um routing cells of the new connections (2554 um)
     - 923
   * - bound on nets rerouted
     - 948

What was not checked
--------------------

- The slack and slew after routing are not known. The estimate rests on
  placement-based parasitics and covers ``func`` only.
- Antennas were not estimated. The new runs of 380 um, 461 um and 227 um are
  the likely places for a violation, which the layout stage has to mend by
  layer hopping, since no group holds a diode.
- The routing cell of 6.9 um in the neighbour count is taken from the kit's
  usual grid (15 met3 tracks) and was not read from the router.
- The local check and the equivalence compare the functional mode. The used
  flops keep their scan pins, but no scan shift was simulated on the mapped
  netlist.
- The equivalence runs with the pulse rule off, since the top has several
  clocks, so glitches on clocks and resets and the crossings between
  ``clk_reg`` and ``clk_core`` are not judged by it.
