Stepping B
==========

Stepping B is the base stepping with a retry-first guard in the grant. When 15 new flits have been
granted while a retransmission waits, the guard holds new heads until a replayed flit is granted.
The rule is given in the Castine-INJ interface document and derived in the specification, each
under Stepping B. The base RTL, model and testbench stay frozen, so that make rebuilds the base
database, and stepping B is kept here as patches on them.

Patches
-------

Each patch is a unified diff against the base files, with paths ``a/rtl/...`` and ``b/rtl/...``
relative to the repository root, so ``patch -p1`` applies it from the root or from a copy of the
trees.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - changes
   * - ``stepping_b/rtl.patch``
     - guard count, held picks, credit term and grant select in ``rtl/inj_grant.sv``, each class's
       replay work and staying-ready flags out of ``rtl/inj_retry.sv``, each class's front body flag
       out of ``rtl/inj_stage.sv``, and these flags and the replay list's valid flags into the grant
       in ``rtl/castine_inj.sv``
   * - ``stepping_b/model.patch``
     - ``model/castine_inj_model.sv``: the same rule in the reference model
   * - ``stepping_b/tb.patch``
     - the testbench run ``guard`` (stepping B only)

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - action
   * - ``stepping_b_src``
     - copies ``rtl``, ``model``, ``tb`` and ``sim`` into ``build/stepping_b``, applies the patches
       there, and writes ``build/stepping_b/design.json`` with every path into those trees moved to
       the copy
   * - ``test_b``
     - design and bench checks of stepping B with ``signoff/castine_inj_b.toml``
   * - ``stepping_b_cells``
     - synthesizes ``inj_grant`` of both steppings as the flow maps it and lists the cells added;
       fails when no flop is added or more than 300 cells are
   * - ``stepping_b_synth``
     - synthesizes stepping B with the flow's own synthesis script into ``build/flow/b/1_synth.v``
   * - ``stepping_b_eco``
     - runs ``flow/eco_b.tcl`` on the base stepping's ``6_final.odb`` and writes
       ``build/flow/b/5_eco.odb`` with its netlist and scan chain list
   * - ``stepping_b_vt``
     - Vt swaps on ``build/flow/b/5_eco.odb`` by the base's ECO stage (``flow/eco.tcl``, swaps
       only), written as ``build/flow/b/5_eco_vt.odb``; no cell is added or moved and no wire
       changes
   * - ``stepping_b_final``
     - fill, final database, DEF, netlist, SPEF and GDS of stepping B from ``5_eco_vt.odb``, by
       ``flow/finish.tcl``
   * - ``stepping_b_equiv``
     - proves the patched netlist against ``build/flow/b/1_synth.v`` register by register
   * - ``stepping_b_scan_shift``
     - flushes every scan chain of stepping B's final netlist in shift mode

ECO on the routed database
--------------------------

The ECO starts from the base stepping's routed database and leaves the macros, pins and clock tree
as they are. Registers of the database and of stepping B's synthesized netlist are matched by name.
Gate and net names differ between the two syntheses and are not used. For every register input of
stepping B, the function of its net is evaluated over 4,096 random patterns of the registers, ports
and macro outputs, and compared with the function of the same pin in the database. A register is
new when the database has no register of its name, and changed when an input's function differs or
its cone reads a new register. The script prints both lists.

Each new cone is built net by net from stepping B's netlist, and a database net takes the place of
a synthesized one only where the two are shown to be equal. Every net of both designs gets a
structural literal. Registers, ports and macro outputs are leaves, and a gate is keyed by its truth
table over the literals of its distinct inputs, so buffers, inverters, drive, Vt and pin order do not
count. A net of stepping B takes the nearest database net of its literal, or else the complement of
one through an inverter. A net that no literal matches is paired by the patterns with at most two
database nets whose leaves lie within its own. Each pair is written out as two cones over the same
leaves (``eco_b_proof.v``) and proved with Yosys's ``equiv_simple``
(``reports/eco_b_proof.txt``), and only proved pairs are used. The rest is copied from the
synthesized cells. The two syntheses build the replay list's flags differently, so without these
proofs the cone of ``u_grant.retransmit_waiting`` alone took 690 cells on route20. New instances and
nets are named ``eco_b_cell_N`` and ``eco_b_net_N``, and new registers keep their RTL names. Cells
left without loads are then removed, and every patched cone is compared with stepping B on 8,192 new
patterns. The patterns are a screen only, and ``stepping_b_equiv`` is the proof of the patched
registers. Note that synthesis merges registers with the same next state, so a changed grant output
can be held by a register of another unit (for example ``grant_new[c]`` in
``g_stage[c].u_stage.grant_release``).

A changed register input whose new cone reads a new register keeps its old net, and one gate at the
register takes the new value under a select. The select is the smallest net of stepping B that reads
a new register and covers every difference on the patterns (``u_grant.guard_select``, kept as a net
in the RTL for this). The value under the select is taken from stepping B's cone of the input, with
the select's node tied to its set value and with every node that this implies tied too, such as the
grant's reset. Where the tied cone reaches a net that stepping B keeps by name in the new registers'
unit and that reads no new register (``u_grant.held_pick``, ``held_valid``, ``held_replay``,
``held_retry`` and ``held_class``), that net's own cone is built as above. The few gates between it
and the register, such as the reset term of a register in another unit, are copied with the tied
nodes folded in. The value therefore equals the input's new function wherever the select is set,
and no value or constant is chosen from patterns. A select under which some input reaches no kept
net is passed over, and when none is left the changed inputs' whole cones are copied. An input whose
new cone reads no new register (``u_grant.retransmit_waiting``, which counts from the replay list
instead of the ready engines) changed for a reason of its own, so its cone is copied. Synthesis can
leave a kept net of stepping B driven by ``1'bx`` when it rebuilt that net's logic elsewhere; the
script reads such a net as an undriven leaf, and stops if a new cone needs it.

A new register is an SDFH of the synthesized drive and Vt. It takes the clock leaf net and scan
enable of the nearest register of its own unit on the same clock, and enters that register's scan
chain just ahead of it, so no clock buffer is added. ``build/flow/b/scan_chains.txt`` is the base
list with the new lengths. The new cells are legalized with every other cell locked, and the stage
fails when more than 300 cells are added or moved. Each new cell is then given the drive and Vt
that suit its path best. The wires of every net whose connections changed are removed, and those
nets are routed again, globally and then in detail; the script counts the congested cells that the
global routing leaves and does not start detailed routing while any remains.
``reports/eco_b_registers.txt`` lists the slack of every patched register before and after.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - variable
     - use
   * - ``ECO_B_BASE``
     - folder of the base stepping's ``6_final.odb`` and ``scan_chains.txt`` (default: the flow's)
   * - ``ECO_B_SCOPE``
     - glob patterns of the registers compared (default ``*``), for a base database whose other
       units are older than the base RTL
   * - ``FLOW_ECO_B_ROUTE``
     - ``0`` stops after global routing, because detailed routing needs the memory of a full
       routing pass
   * - ``ECO_B_EQUIV_REGISTERS``
     - glob patterns of the registers that ``stepping_b_equiv`` proves (default: the grant unit,
       ``u_ce_rx`` and the registers that hold the grant's outputs)
