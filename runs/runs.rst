Runs
====

One row a run that decided something. Slack is at SS with 25 ps uncertainty and 5% OCV, in ps. Hold is the worst hold slack at SS and FF once a clock tree exists. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area um2
   * - synth-1
     - fc2359c
     - synthesis, LANES 1, 2, 3
     - 
     - 
     - 
     - 
     - 
     - 10,902 / 17,457 / 24,028
   * - place-1
     - fc2359c
     - placement
     - -105
     - -2,200
     - 
     - 
     - 
     - 
   * - place-2
     - a362ff8
     - placement
     - +19
     - 0
     - 
     - 
     - 
     - 21,460
