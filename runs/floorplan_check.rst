Floorplan check on a bad input
==============================

The project's floorplan check (``scripts/check_floorplan.tcl``, run by ``make place_check`` and by
CI on the globally placed database) was run once on a database in which one retransmit-log macro of
the west side, ``u_retry.u_buffer_lo0.u_macro``, had been turned from MY to R0. The database was the
stub design that the flow was brought up on, which has the real port list and all 23 macros. The
check failed, as it must::

    FAIL macro_legal: u_retry.u_buffer_lo0.u_macro off grid; u_retry.u_buffer_lo0.u_macro overlaps u_retry.u_buffer_hi0.u_macro
    FAIL macro_orientation: u_retry.u_buffer_lo0.u_macro R0, not MY
    FAIL keep_outs: 380 cells within 1 um of a macro
    FAIL chains: not checked: 0 scan flops, chains are not stitched by the flow yet
    floorplan check: 4 failed

On the unchanged database the same check passes every item but the scan chains, which stay open in
``signoff/pending`` until the flow stitches them.
