full-message-4: the message interval of both grades on the mended RTL
=====================================================================

``make full-message`` and ``make grade-full-message`` at commit f72f092, whose RTL, testbench and tests are those of commit ed59a73 that run full-14 signs off: 24 messages, four in flight, START_SPACING 260,000, in Verilator. The 1.2 GHz run took 1 minute 57 seconds with its Verilator build, the grade's 9 minutes 3 seconds with the grade's copy and its build. Both passed, and every point matched the reference model. The logs are ``build/h-tb/logs/full.log`` and ``build/grade/build/h-tb/logs/full.log``.

1.2 GHz grade (833 ps)::

    FIGURE message_interval 294276
    FIGURE steady_interval 272816
    points 7 to 11: 272645 cycles a message
    points 11 to 15: 273234 cycles a message
    points 15 to 19: 272569 cycles a message
    FIGURE total_cycles 7253276
    BENCH PASS

1.4 GHz grade (714 ps)::

    FIGURE message_interval 294276
    FIGURE steady_interval 272816
    points 7 to 11: 272645 cycles a message
    points 11 to 15: 273234 cycles a message
    points 15 to 19: 272569 cycles a message
    FIGURE total_cycles 7276187
    BENCH PASS

The steady interval is 272,816 cycles at both periods, release 1.2's figure to the cycle (full-message-2, grade-function-1): 227.3 us a message at 833 ps and 194.8 us at 714 ps. The first-eight-points figure and the three group means are also unchanged. Each total is one cycle longer than release 1.2's (7,253,275 and 7,276,186); where that cycle arises was not traced. The grade's total stays 22,911 cycles above the 1.2 GHz one, since the register port keeps its 4 ns clock.
