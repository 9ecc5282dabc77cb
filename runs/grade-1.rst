grade-1: release 1.2's RTL synthesized at 714 ps and placed in its floorplan
============================================================================

The first step of the 1.4 GHz grade: release 1.2's sources (the released RTL with the ECO's patch) copied into ``build/grade/src`` with the grade's functional constraints (``clk`` at 714 ps, port budgets as shares of the period), synthesized and placed by the released flow, unchanged, in release 1.2's frozen outline and pin places (commit 037742b's sources, 8 threads, synthesis to placement in about a minute).

Synthesis gave 102,626 cells with 34,006 flops and 9.0% SLVT, against 102,587 cells and 6.8% SLVT at 833 ps, so synthesis at the shorter period costs about 40 cells and a few tenths of a percent of area. Its own estimate said the clock is missed by 68 ps once wires, tree and port buffers are counted, with the latest path from a sequencer context's ``active`` flop to ``in_ready``. With flops counted as scan flops the cells come to 20,286 um2, and with the macros to 66.11% of the frozen core, against the grade's ceiling of 70%.

::

    FLOW-040: 102626 cells, 34006 of them registers, area 29227.1; the clock of 714 ps is missed by 68 ps
    FLOORPLAN cells 20285.8 um2 (flops as scan flops), macros 11717.4 um2, core 260.23 x 186.03 um, utilization 66.11 %

Placement ran the released stage: timing-driven global placement at a density of 0.62 (the placer raised it to 0.65 for the free area), scan stitching, port buffers, then ``repair_design`` and ``repair_timing -setup``, which sizes cells and moves them to SLVT where a path needs it. Placed setup at SS, with ideal clocks, scan flops, clock gates, 5% OCV and 25 ps of uncertainty, came out at +9.3 ps with no failing end:

::

    worst slack max 9.3
    tns max 0.0
    PLACE 114534 cells, 16607 SLVT (14.5 %)

By unit, with ``make grade-units STAGE=2_place`` (worst setup slack at SS and the endpoints within 60 ps):

::

    UNIT gen_addsub[0]           13.3 ps     110 ends  ...input_save[41] -> ...sum_value[383]
    UNIT gen_addsub[1]            9.6 ps     174 ends  ...input_save[81] -> ...sum_value[383]
    UNIT gen_lane[0]             14.1 ps     909 ends  ...u_multiplier...held[8] -> ...u_multiplier.product[109]
    UNIT gen_lane[1]             14.0 ps     743 ends  ...u_multiplier...held[11] -> ...u_multiplier.product[115]
    UNIT u_loader                23.6 ps      20 ends  u_loader.acc[31] -> u_loader.acc[317]
    UNIT u_reg_port              49.0 ps       2 ends  u_reg_port.u_registers.cycles[2] -> ...cycles[31]
    UNIT u_sequencer              9.3 ps      27 ends  u_sequencer.gen_bank[0].u_sram.u_macro/rd_out[54] -> ...u_context.hazard_free

The register file and the unloader have no end within 60 ps. By kind, the four paths that bound release 1.1 at 833 ps bind again: the add/subtract sum (stage 1 of ``mod_addsub``, 24 levels from ``input_save`` through the carry network into ``sum_value``), the multiplier's last stage (the 128-bit adder into ``product``), the microcode read into the sequencer's hazard check, and the loader's reduction loop (``acc``). The worst sum path at the placement:

::

    76.4   76.4 v gen_addsub[1].u_addsub.input_save[81]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    41.2  117.6 v _116752_/Y (OR2x2_ASAP7_75t_L)
    ...   (20 more gates, 19 of them SLVT, three FAx1 in the carry chain's end)
    20.8  648.8 ^ _176400_/Y (XOR2x1_ASAP7_75t_SL)
   -25.0  689.0   clock uncertainty
   -30.6  658.4   library setup time
           9.6   slack (MET)

Every stage closes on placed timing, within the 5% of the period that the plan asks for before routing, with the released RTL and flow. The next step, threshold voltage and sizing, is the one that the flow's repair takes at every stage, so the layout went on to the tree and routing as it stood (grade-2). Not judged here: clock skew, which the placement does not see, and hold.
