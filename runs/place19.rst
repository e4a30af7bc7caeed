Placement of a trial step 13, not taken
=======================================

Run ``place19`` placed a trial of a further retry-unit step on top of step 12, with the flow of
commit b2b0e74. The trial split the late window compare's lane select into 16 groups of 16 slots,
each with its own kept copy of the lane number, and took the replay tail from each engine's own
last flag instead of the grant's class select. Its bench and mutants checks passed. It is not in
the RTL, because its placement lost against step 12.

.. list-table::
   :header-rows: 1

   * - at SS, placement estimate
     - ``place18`` (step 12)
     - ``place19`` (trial)
   * - WNS before repair (ps)
     - -144
     - -346
   * - TNS before repair (ns)
     - -110
     - -208
   * - WNS after repair (ps)
     - -16
     - -235
   * - TNS after repair (ns)
     - -0.14
     - -35.6
   * - sequence-table read into ``slot_list`` after repair (ps)
     - -16
     - -60
   * - cells at synthesis
     - 145,936
     - 147,773

The worst family after repair is the weight stream's output segment (``wso_data_reg[]`` to
``wso_data[]``, -235 ps at 119 endpoints), which the trial did not touch. The stage-2 column
stands at two thirds of the width, about 130 um from the east pins, and the outputs have 500 ps
after the mean clock arrival. The same segment passed in ``place18``. The families that the trial
aimed at came out worse as well (-60 ps against -16 ps into ``slot_list``). The trial added
1,837 cells against 48 copy flops, so abc restructured the slot logic around the copies. Global
placement took 43:47 and detailed placement with repair 21:18, beside other jobs.
