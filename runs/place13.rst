Placements of restructuring steps 8 and 9
=========================================

Runs ``place12``, ``place13`` and ``place14`` placed the RTL of restructuring steps 8 and 9 with the
flow of commit 2243982 on 8 threads, without setup repair. ``place12`` has the retry unit's window
compare on the sequence-table word and the two-outcome slot update alone; ``place13`` adds the
registered count of valid slots for STATUS and the core reset's third stage (commit fc6a60b);
``place14`` is step 9 (commit 61170c6). Both synthesize with the registers that
drive output ports renamed (``wso_data_reg``). The first column is ``route5``'s placement of the RTL
of step 7, timed by the same script.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route5`` placement (f6246aa)
     - ``place12``
     - ``place13``
     - ``place14``
   * - cells at synthesis
     - 142,062
     - 144,549
     - 144,679
     - 145,060
   * - cell area at synthesis (um2, with macros)
     - 35,359
     - 35,475
     - 35,566
     - 35,641
   * - SS WNS (ps)
     - -514
     - -481
     - -403
     - -348
   * - SS TNS (ns)
     - -1,694
     - -1,019
     - -816
     - -568
   * - failing endpoints at SS, one path per endpoint and path group
     - 7,760
     - 6,666
     - 4,634
     - 4,221
   * - grant loop, between grant registers (ps)
     - -195
     - -56
     - -115
     - -7
   * - into the grant loop (ps)
     - -359
     - -338
     - -382
     - -320
   * - FF hold WNS (ps)
     - -16.4
     - -17.9
     - -17.0
     - -14.3
   * - global placement wall time
     - 35:55
     - 43:45
     - 37:55
     - 54:42 (beside detailed routing of ``route6``)

The window compare and the two-outcome update took the slot-state families of ``route5``'s
placement (``slot_age`` -514, ``slot_retry`` -479, ``slot_list`` -459, ``slot_failed`` -450 ps) to
-325, -319, -320 and -301 ps in ``place12``. The worst path there was the STATUS snapshot's count of
the 256 valid flags (-481 ps), which ``place13`` registers. In ``place13`` no failing endpoint's worst
path starts at the core reset; in ``route5``'s placement 2,631 did, the worst at -332 ps into
``slot_retry``.

The worst families of ``place13``, from ``scripts/timing_families.py``, which groups the failing
endpoints by start and end register with the bit indices dropped::

    -403.0    808  u_retry.candidate_dest[] -> u_retry.slot_age[]
    -402.8      9  u_retry.engine_slot[] -> u_lookup.u_table_b3.u_macro
    -401.6      4  u_retry.candidate_dest[] -> u_retry.tail_valid[]
    -391.7      3  u_retry.candidate_dest[] -> u_retry.oldest_free[]
    -382.5      2  u_retry.candidate_dest[] -> u_grant.grant_class[]
    -321.8      4  u_retry.record_index[] -> u_retry.match_fields[]
    -314.1      4  u_lookup.u_table_b3.u_macro -> u_ce_rx.ready[]
    -282.8    203  u_lookup.active_set_read -> table_write_header[]
    -208.0      6  u_retry.group_count[] -> u_retry.outstanding[]

The trigger candidate's destination is compared with the four replay-list entries, and the result
decides the trigger that every slot's chain term and the span and release flags wait for. The
replay engines' slot number selects the lookup bank address of a replay, and the recompute unit
writes the path tables from the inactive set's read in the same cycle. The count's second step was
split once more for ``place14`` (three registered steps).

The grant loop's own slack moves by about 60 ps between placements of nearly the same netlist
(-56 and -115 ps), so a step's effect on it is only seen in a larger change. The grant cells are
still in two groups (``place13_layout.png``, grant cells red).

Step 9 lets the trigger select among three precomputed outcomes at each slot, and takes the
abandonment last in the span tail's and oldest slot's flags. In ``place14`` the trigger families
fell to -247 ps (``slot_age``, ``tail_valid``) and the worst paths start at the replay engines' slot
number, through the 64-way select of their slot's valid and waiting flags, which decides a replay's
lookup request and its readiness for the grant::

    -347.6      8  u_retry.engine_slot[] -> u_lookup.u_table_b3.u_macro
    -319.7      2  u_retry.engine_slot[] -> u_grant.grant_class[]
    -315.1      4  u_retry.record_index[] -> u_retry.match_fields[]
    -260.8    697  u_lookup.u_table_b3.u_macro -> u_retry.slot_retry[]
    -258.3     44  wso_data_reg[] -> wso_data[]
    -247.2    608  u_retry.candidate_dest[] -> u_retry.slot_age[]

The weight-stream outputs fail in this placement only: the stage-2 columns stand at two thirds of
the band and the output budget leaves 500 ps, which the placer's buffering of 44 of those nets
missed. The placed figures have no setup repair, and the globally routed ``route6`` of step 8 was
218 ps worse than its placement (-621 ps), so the placed figure is not the routed one.
