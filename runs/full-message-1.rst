full-message-1: message interval at two lanes
=============================================

``make full-message`` ran nine messages through the full microprogram with four in flight (the RFC 9380 G2 vectors, Q0 = Q1, Q0 = -Q1 and two random messages). All nine points matched the reference model.

::

    FIGURE message_interval 318116

The plan asks for about 270,000 cycles. The generator's timing model (``python3 -m model.ucode.report``) agrees with the RTL:

.. list-table::
   :header-rows: 1

   * - lanes
     - interval, model
     - cycles a product
     - bound from lane throughput
   * - 1
     - 571,935
     - 80.0
     - 557,388
   * - 2
     - 320,378
     - 44.8
     - 278,694
   * - 3
     - 247,713
     - 34.7
     - 185,796

The program takes 7,146 products a message, so the lanes alone need 278,700 cycles at 39 cycles a product, already above 270,000. The larger part of the gap is the final inversion of Z, a Fermat exponentiation of 384 dependent products. A product takes about 640 cycles from issue to write-back, since its word products are eight cycles apart, so the inversion takes about 249,000 cycles with one or two products in flight. All four contexts run the same sequence and stay in step, so they reach the inversion together and the lanes idle. Staggering the first starts reached about 304,000 in the model and drifted back into step. Issuing the oldest message first gave 318,500.

The workload run, whose 500 products are spread over twelve independent chains, reaches 38.81 cycles a product on the RTL, so the lanes meet their throughput when the program supplies enough independent products. The miss is one of the microprogram's dependency chain against the lane's latency. Closing it would take fewer products (a windowed exponent saves about 430, but the microcode has 7 words free) or a lane that issues a lone product faster than one word every eight cycles, which changes the architecture and needs its own review. It stays open.
