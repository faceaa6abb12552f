Register pairing in the RTL check
=================================

The ``rtl`` check of sign-off compares the final netlist with the RTL
register by register, from matching start states. Registers listed under
``[[retimed]]`` are left unpaired, and what they feed rests on random runs
instead of a proof. Until now the configuration listed every register of
``u_loopfilter`` and ``u_tracker`` there (1,910 and 225 flops), on the view
that synthesis joins equal pipeline registers in both units. A real mismatch
anywhere in the two largest units would then have been caught only by random
cycles. We narrowed the entry to the registers that actually need it.

All runs below used the routed 111 MHz database that passed sign-off
(release run), with its synthesized netlist and final layout, and
``signoff run ... --only rtl -j 4`` (``-j 2`` for the two runs made side by
side).

Without the exception
---------------------

With the ``[[retimed]]`` entry removed, the check failed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 304 s
     fail registers: 183 of 9730 registers' next states differ from the RTL:
       u_loopfilter.history_write, u_loopfilter.select_acc_bypass, u_loopfilter.select_acc_macro, ...
     fail macros: 12 of 4412 macro inputs differ from the RTL:
       u_tracker.u_ring_quad.u_macro/B_MEN, u_tracker.u_ring_quad.u_macro/B_WEN, ...
     note: 30 registers of the RTL have no partner: u_loopfilter.select_quad[6], ...
     note: 30 registers of the final netlist have no partner: u_loopfilter.select_acc[2], ...

Its list of points was the same as that of the failed run in the record
"First sign-off of the routed 48-flow layout". Among the registers without a
partner, the check listed these:

.. code-block:: text

   only in the final netlist: u_loopfilter.stage_event[8]
   only in the final netlist: u_loopfilter.stage_event[9]
   only in the final netlist: u_loopfilter.stage_fresh[7]
   only in the final netlist: u_loopfilter.stage_fresh[8]
   only in the RTL: u_loopfilter.stage_event[0]
   only in the RTL: ring_write
   only in the RTL: u_loopfilter.stage_fresh[0]
   only in the RTL: u_loopfilter.stage_fresh[1]

Cause
-----

Synthesis joins nothing here. The synthesis script keeps every register with
its name and polarity, and the netlist holds one flop for every RTL register
bit of both units under the RTL's name. Where two RTL registers are equal,
both flops are there with the same D net (see below).

The failures all come from two one-bit unpacked arrays of the loop filter,
``reg stage_event [2:9]`` and ``reg stage_fresh [2:8]``. Synthesis names each
flop by its element (``stage_event[2]`` to ``stage_event[9]``). The check reads
the RTL as a vector whose bit 0 is the last element. We read the loop filter
alone with the same RTL reader. Bit 0 of the vector is ``stage_event[9]``,
bit 1 is ``stage_event[8]`` (printed by its alias ``ring_write``) and bit 7 is
``stage_event[2]`` (alias ``merge_event``). The check therefore pairs the
netlist's stage 2 with the RTL's stage 7, and so on, and everything that the
two arrays feed then differs:

.. list-table::
   :header-rows: 1

   * - Group as printed
     - Reached from
   * - ``stage_event[2..7]``, ``stage_fresh[2..6]``
     - the arrays themselves, paired with the wrong stage
   * - ``select_row``, ``select_acc``, ``select_*_macro``, ``select_acc_bypass``
     - the flow matches, ``stage_event[d + 1]``
   * - ``select_pair``, ``select_quad``
     - the matches and ``behind_fresh``, from ``stage_fresh``
   * - ``stage3_error``, ``u_tracker.merge_outlier``
     - ``stage_event[2]`` (``merge_event``)
   * - ``history_write``, ``stage7_valid``
     - ``stage_event[6]``
   * - ``B_MEN`` and ``B_WEN`` of the six row and ring SRAMs
     - ``stage_event[8]`` (``ring_write``)
   * - ``stage3_acc``, ``stage3_ref``, ``u_tracker.merge_pair``, ``u_tracker.merge_quad``
     - the forwarding selects

The other one-bit arrays of the loop filter (``stage_fallback``,
``stage_nominal``, ``stage_history``, ``stage_row_read``) are read with the
same numbering, but the check pairs them correctly. We did not find out why it
does not do so for these two.

Equal registers in the RTL
--------------------------

The loop filter does hold some registers that are always equal. Synthesis
keeps both flops of each pair, so the check can pair them, and none of them
failed once the two arrays were listed. They cost 29 flops.

.. list-table::
   :header-rows: 1

   * - Registers
     - RTL (``rtl/acr_loopfilter.v``)
     - Netlist
   * - ``select_acc_bypass`` and ``select_row[1]``
     - Both load ``decision_older1 & match[1]`` (lines 195 and 240). At
       distance 1 there is no younger match, so ``pick_row[1]`` has the same
       term. Both are reset to 0.
     - Both flops on net ``_021918_``
   * - ``history_address[8:3]`` and ``stage_flow[7]``
     - Both load ``stage_flow[6]`` (lines 383 and 434) and are reset to 0
     - Each pair on ``stage_flow[6][n]``
   * - ``history_time[15:0]`` and ``stage_transit[7][15:0]``
     - The sequence number is added into the upper half only (line 369)
     - Each pair on ``stage_transit[6][n]``
   * - ``map_freq_flow`` and ``stage_flow[8]``
     - Both load ``stage_flow[7]`` (lines 370 and 434). ``map_freq_flow``
       has no reset, so they are equal from the first clock edge on.
     - Same D, different reset pins

The first pair comes from writing the accumulator's distance-1 bypass select
apart from the row select, although the condition is the same. The others are
output registers (history write address and data, the mapper's flow ID)
loaded from the same pipeline stage as the next stage register. Each pair
could share one flop. This would be an RTL change, and the RTL is frozen, so
it is left for after the freeze. Across unit boundaries the synthesized
netlist has further pairs of this kind (``u_holdover.memory_data[31:0]`` with
``u_loopfilter.map_freq_word``, ``u_ingress.wr_slot`` with
``u_loopfilter.stage_seq[1][5:0]``, and ``u_flowtable.decision_accept`` with
``u_ingress.wr_valid`` and ``u_flowtable.count_strobe[1][0]``).

Fix
---

The entry now lists only the two arrays, under the names that the check
prints:

.. code-block:: toml

   [[retimed]]
   registers = ["u_loopfilter.stage_event", "u_loopfilter.stage_fresh"]

That is 15 flops instead of 2,135. With it the check passed, and its list of
points that are not proved holds only the 70 bits of the restructured
multiplier (``stage5_p_low``, ``stage5_p_high``, ``stage5_i_low``,
``stage5_i_high``), which rest on random runs by design, as before. The run
on the configuration file itself printed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 365 s
     note: not a full proof: 70 of 33786 compare points rest on 20000 random cycles
       (u_loopfilter.stage5_i_high[10], u_loopfilter.stage5_i_high[11], ...)

Leaving either array out fails. With ``stage_event`` alone, the selects that
read ``behind_fresh`` (``select_pair``, ``select_quad`` and their macro
selects) and ``stage_fresh`` itself still differ. With ``stage_fresh`` alone,
nearly the whole failing set of the first run comes back.

The equivalence checker was also run on the synthesized netlist of this
database against the RTL, with registers free to merge or move. It gave
``EQUIVALENT (exit 0)`` in 13 s on 2 threads. A run with registers paired one
to one ended without an answer (exit 2), because some registers of its
reference have generated names (``_11405_``) that no netlist name matches.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - ``[[retimed]]`` registers
     - Verdict
     - Check time
     - Points on random runs
   * - 1
     - none
     - FAIL, 183 registers and 12 macro inputs differ
     - 304 s
     - not reached
   * - 2
     - ``stage_event``, ``stage_fresh``
     - PASS, 7 of 7 items
     - 372 s
     - 70 of 33,786
   * - 3
     - ``stage_event``
     - FAIL, 18 registers differ
     - 295 s (``-j 2``)
     - not reached
   * - 4
     - ``stage_fresh``
     - FAIL, 184 registers and 12 macro inputs differ
     - 281 s (``-j 2``)
     - not reached
   * - 5
     - ``stage_event``, ``stage_fresh`` (the configuration file itself)
     - PASS, 7 of 7 items
     - 365 s
     - 70 of 33,786

The release run on the same database, with the former entry, passed with
70 of 33,936 points on random runs.

Not run
-------

Only the ``rtl`` check was run. The whole sign-off was not repeated with the
new entry, and the check was not run on any other database. No RTL change was
tried. Declaring the two arrays as packed vectors (``reg [9:2] stage_event``)
should let both sides use the same names, but this was not tested. The
synthesis script was not changed. It already keeps every register, so keeping
more registers would not help.
