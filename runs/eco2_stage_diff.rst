ECO 2 stage: synthesis of the patched top and the ECO's difference
===================================================================

The first step of the ECO stage synthesizes the patched RTL of each grade and compares it by query with the routed top that the ECO starts from, ECO 1's final database at 1.0 GHz and the f1100 top's timing-ECO database at 909 ps. Runs ``eco2-synth-944c4b4`` (``make DESIGN=sse_top eco2-synth eco2-clock-gates``, and the same with ``GRADE=f1100``) and ``eco2-diff-4ba837d`` (``make DESIGN=sse_top eco2-diff``) made the figures below. The routed databases and the frozen netlists were copies of release 1.2's working build, and that build lacks the tile's clock report that the top's tree stage lists, so each diff run was given ``-o`` with the path of its database, which keeps make from rebuilding the layout stages behind it. The stamp still hashes the database.

Synthesis
---------

Both grades' patched tops were synthesized with the release's script and constraints at their own period.

.. list-table::
   :header-rows: 1

   * - Netlist
     - 1.0 GHz
     - f1100
   * - Frozen, cells and registers
     - 50,800 and 14,908
     - 50,812 and 14,908
   * - Patched, cells and registers
     - 49,891 and 14,865
     - 50,540 and 14,865
   * - Patched, estimated slack of synthesis
     - -94 ps ideal, -7 ps with trees
     - -107 ps ideal, -6 ps with trees

The registers fall by 43, the 48 removed less the 5 added. The clock-gate grouping is kept. In both grades the 68 clock gates of the patched netlist carry the same names and each clocks the same loads as in the frozen netlist (12,804 gated loads on each side, ``clock gates: 68 frozen, 68 patched, 12804 and 12804 gated loads, 0 gates differ``). Synthesis keeps the RTL's gates and infers none, so this was expected. The comparison was seen to fail on a copy of the patched 1.0 GHz netlist with one register (``u_epilogue.u_queue.g_entry[0].held[0]``) moved from its gate to ``core_clk``, where it reported ``1 gates differ`` and exited 1.

The ECO's difference
--------------------

The query reads the patched netlist and the routed database in one session of the router. Registers are matched by name after the bit index, with the kind that synthesis appends (``$_DFF_P_``, ``$_DFFE_PP_``) stripped, since that suffix changes when a register gains a reset. The scan flops of the routed database keep the synthesized names, and their scan pins are left out of every cone. A register of both sides counts as changed where the start points of its fan-in cone differ and the difference names an added or removed register.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - f1100
   * - Registers in both, only in the patched netlist, only in the routed database
     - 14,860, 5, 48
     - 14,860, 5, 48
   * - Changed registers
     - 48
     - 48
   * - Registers whose start points moved among registers of both sides
     - 233
     - 40
   * - Union of the cones of the 53 changed and added registers
     - 186 cells
     - 202 cells
   * - Cells in one cone
     - 9 to 20
     - 8 to 23
   * - Clock gates in front of a changed or removed register
     - none
     - none
   * - Routed nets on the pins of the changed and removed registers, clock and scan pins aside
     - 192
     - 192
   * - Routed cells in the old cones of the changed and removed registers
     - 354
     - 342
   * - Of those, cells left without a load (to be swept)
     - 294
     - 290
   * - Nets driven by the swept cells and the removed registers
     - 343
     - 339

Each field cone starts at 15 registers (16 for ``xin_drops``, whose increment is two bits) and one port. The new start points of ``status_fields[57]`` are, for example, the field's own eight bits, ``u_exchange_in.block_drops[1:0]``, ``u_reset_ctrl.core_reset_q``, ``u_result.in_packet`` and ``test_mode``, and its old one was ``u_run_control.xin_drops[7]``. The increments' cones take 9 to 20 cells at the decoder.

The report agrees with *ECO 2 registers* in both grades: the 48 changed are ``status_fields[73:26]``, the 48 removed are the five decoder counters and ``u_run_control.xin_drops``, and the 5 added are the decoder's increments. No clock gate stands in front of any of them in either the routed database or the patched netlist.

The 233 and 40 registers whose start points moved lie in logic that the ECO does not change, most of them the 30-bit outputs of the epilogue's multipliers (seven of them at 1.0 GHz, ``u_epilogue.u_scale.y`` and its like, and ``u_epilogue.u_fit_eval.u_loss_mul_a.y`` alone at f1100). A new synthesis restructures that logic, so their cones start at other bits of the same registers. In the routed database ``u_epilogue.u_scale.y[5]``, for example, also starts at ``u_epilogue.u_scale.product[13:0]``, which the patched netlist no longer reaches from it. The query lists them apart and the full stage copies no cone for them, since their routed logic is the frozen one. Whether any of them changed function is left to the equivalence check, as is a change of function on unchanged start points.

Where the registers stand
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - 1.0 GHz, x and y in um
     - f1100, x and y in um
   * - ``status_fields[73:26]``
     - 234.4 to 308.4, 195.2 to 219.5
     - 248.3 to 311.4, 190.1 to 219.2
   * - The five decoder counters
     - 31.2 to 37.0, 189.3 to 223.6
     - 35.1 to 40.3, 184.9 to 220.1
   * - ``u_run_control.xin_drops``
     - 300.7 to 305.6, 202.2 to 205.2
     - 307.4 to 310.8, 214.1 to 216.8

The decoder's counters stand at the west end, about 200 um from the fields, and ``xin_drops`` among the fields. A swept cell is one of the old cones whose every load is a removed register, a changed register's data pin or another swept cell. By master they are mostly small gates, inverters and buffers (47 INVx1, 45 AND2x2, 27 AO32x1, 26 INVx2 and 55 of BUFx3 to BUFx4f at 1.0 GHz). The other 60 and 52 cells of the old cones also drive logic that the ECO keeps, so they stay.

Failing on bad inputs
---------------------

The query fails whenever its result disagrees with *ECO 2 registers*. Run ``eco2-diff-bad-22e773c`` (``make DESIGN=sse_top eco2-diff-bad``, at both grades) gives it two bad netlists and passes only if it stops in exactly the expected number of places, and it passed at both grades. Given the frozen synthesized netlist of either grade in place of the patched one, it found 14,908 registers in both, none only on one side, 0 changed and 0 restructured, and stopped with ``the ECO's difference disagrees with registers.rst in 101 places``, the 48 changed, 48 removed and 5 added registers that the list names. That the frozen netlist moves no start point also shows that the routed database's buffers, scan flops and tie cells leave the comparison unchanged. Given the patched netlist of either grade with ``status_fields[30]`` renamed, it stopped in 19 places: the field is listed as changed and not found, it is found as removed and the renamed register as added, and the 16 registers that the field feeds (for example ``u_result.u_result_fifo.g_entry[0].held[36]``) are found changed. The wrapper itself was seen to fail (``the query passed on the frozen netlist``) when the patched netlist was put in place of the frozen one.

Not checked
-----------

The synthesized netlists were not proved equal to the patched RTL, and their timing was not placed. The query counts cone cells in the patched netlist only, before buffering and sizing, so the cells that the ECO will add in layout are not yet known.
