The sign-off rtl check and the register arrays
==============================================

The sign-off command's ``rtl`` check compares the final netlist with the
RTL, register by register. Until ``f95b235`` it could not compare at all:
its reader left two register arrays as ``$mem_v2`` cells, which it finds in
no Liberty file. The check's own reading steps (the slang reader, ``proc``,
``flatten``, ``memory_collect``, ``memory_map``), run by hand on the RTL of
``a48a6b8``, print the reason::

    Not mapping memory \u_tag_path.u_waiters.entry in module \nakuru_hcs (write clock 1 is incompatible with other clocks).
    Not mapping memory \u_tag_path.slot_tag in module \nakuru_hcs (write clock 1 is incompatible with other clocks).

Each entry of the waiter list and each slot tag is written on its own gated
clock, so the reader collects each array into one memory with a write clock
per entry, which ``memory_map`` cannot turn into registers.

Fix
---

Commit ``f95b235`` declares each entry's register inside its generate block,
with the same clock gate, and reads the entries through a packed array, so
no memory is inferred. The same reading steps then leave no ``$mem_v2``.

Each changed unit was proved equal to its old RTL with the unit proof in
``tools/`` (the old RTL as the reference, the new RTL synthesized, registers
matched freely, ``scan_en`` held at 0):

.. list-table::
   :header-rows: 1

   * - unit
     - golden, candidate
     - result
   * - ``nk_tag_waiters``
     - ``a48a6b8``, ``f95b235``
     - equivalent
   * - ``nk_tag_path`` (with the waiters inside)
     - ``a48a6b8``, ``f95b235``
     - equivalent
   * - ``nk_write_buffer`` (the check seen to fail)
     - ``a48a6b8``, ``1fa14ae``
     - not equivalent, as it must be: that commit changed the mask RAM's enable

A proof of the whole new netlist against the old RTL was tried twice and
gave no answer (the checker found no relation between the registers, and
named two pointer bits that synthesis drops), so the unit proofs stand for
it. The final netlist of each database is also proved equal to its own RTL
by the equivalence check of the flow.

The check itself
----------------

A trial run of ``signoff run --only rtl`` (819 s) on the RTL of ``33fa837``
against the final DEF of ``68935f8``, built from older RTL, compared every
register: 4 of its 6 items passed, and the 20 registers and one macro input
that differed are all changes made to the RTL after ``68935f8`` (the
request's full-mask parts, the DFI self-refresh record and tRFC counter, and
the mask RAM's enable). The whole sign-off run then judges the check on the
closing database (see the sign-off record), and the pending row for it was
removed.
