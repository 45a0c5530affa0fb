=====================
Top equivalence proof
=====================

The top's equivalence check proves the netlist after the top's ECO
(build/wdec/eco/eco.v) equal to the RTL. The four slices are black boxes
compared at their pins, ``scan_en`` is held at 0, the scan outputs are taken
off both sides and ``rst_n`` is held low for 8 cycles before the comparison
starts. CI runs it as ``make signoff-equiv-top`` with a budget of 900 s, and
only a proof passes. The checker's own lines for every run below are in
tools/logs/top_equivalence.txt.

Failure
=======

On the eco.v of top run 4 (written 18:20, SHA-256 1731949c) the check ended
undecided after 699 s. The search for a relation between the registers of the
two designs used up its share of the budget at 697 s, and the checker listed
30 reference registers without a partner in the netlist. The same job with no
reset also stayed open, at 750 s.

Diagnosis
=========

The 30 registers are bits that nothing reads once the simulation checks are
left out: ``u_regs.wdata_seen[31:3]`` (the register map decodes bits 2:0 of
``reg_wdata``, which is also the reason the sign-off configuration gives for
those port bits) and ``u_drain.complete_pointer[3]``, which only an assertion
reads. Synthesis removed them as unused, as its register record shows, and the
checker classes them as registers on which no port rests. They can't change an
output, and the trials below pass with them still unpaired.

The reference writer reports two values that the RTL leaves open (x):

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Finding
     - Source
     - Where it can show
   * - constant
     - the arm of the ``scale_word`` case in ``u_code_in`` that assigns
       nothing
     - nowhere, because the register's enable is off whenever that arm is
       chosen
   * - index
     - the read of ``storage[read_pointer]`` in the five-entry output FIFO
       (``u_out.u_fifo``), whose 3-bit pointer can name entries 5 to 7
     - only while the read pointer holds 5 to 7, which no run from reset
       reaches

The old job asked the netlist to match every value of each x. For the index
read that holds only because the read pointer never passes 4, and the search
for a relation does not find that range, so the proof stayed open. Synthesis
itself takes such a value as any value. Trials on copies of the same inputs
isolated the cause:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Job
     - Result
     - Check time
   * - every x taken as any value
     - equivalent
     - 17 s
   * - every x taken as any value, the constant x replaced by 0 in the
       reference
     - equivalent
     - 23 s
   * - every x taken as any value, the index x replaced by 0 in the reference
     - undecided
     - 524 s
   * - every x matched in all values, no reset
     - undecided
     - 752 s

Only the index x decides the result.

Fix
===

tools/equiv.sh now takes each x that the reference's findings name as any
value, as synthesis does, and prints every such finding in the log and in the
pass line. The slice's reference names none, so its job is unchanged. No
synthesis setting, netlist or layout changed, so the top needs no new layout.

This gives up one thing that the old job checked. If a later RTL change let an
x reach an output in a state that runs do reach, the proof would accept any
netlist value there. The top's two x are not of that kind: the constant is
masked in its own cycle, and the read pointer's range was proved once, outside
CI, by k-induction in SBY (smtbmc with z3) on ``wdec_fifo`` with a depth of 5.
The pointer stays at or below 4 in every state after a reset, and the same
proof with a bound of 3 fails at step 6. The proof now runs in CI as
``make fifo-pointer-proof`` (tests/formal), which also holds the write pointer
to 4, and its bad case ``make fifo-pointer-proof-bad`` lowers the bound to 3
and must fail. The printed list of open values will show any new one.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Run
     - Netlist
     - Result
     - Check time
     - Whole target
   * - before (tools of b2afb6b)
     - eco.v 1731949c (18:20)
     - undecided (exit 2)
     - 699 s
     - 707 s
   * - after (tools of 2ded2ac)
     - eco.v 1731949c (18:20)
     - equivalent (exit 0)
     - 15 s
     - 24 s
   * - after (tools of 2ded2ac)
     - eco.v e10bd0a0 (22:17)
     - equivalent (exit 0)
     - 16 s
     - 23 s
   * - bad case on the top
     - eco.v 1731949c with one gate changed
     - not equivalent (exit 1) at ``weight_data[720]``
     - 57 s
     - 65 s
   * - bad case on the slice
     - slice route.v 5c5128fb with one gate changed
     - not equivalent (exit 1) at a tile SRAM data pin
     - 62 s
     - not timed

All runs used 3 threads and a budget of 900 s (2,400 s on the slice).
The diagnosis and fix took about an hour and a half, most of it in runs that
stayed open.

Bad case
========

tests/cases/equiv_gate_swap.sed now turns the netlist's first NAND2 into an
AND2, which inverts its output. It used to turn it into a NOR2, which differs
only where the two inputs differ. On one slice route netlist (written about
22:30, while another rebuild was under way) the NOR2 swap fell on a gate in the
alignment logic of an adder element and was proved equivalent, so
``make signoff-equiv-bad`` failed. Why that swap does not show was not looked
into. Both swaps fail on the slice netlist 5c5128fb, and the AND2 swap fails
at the top.

Not checked
===========

- CI runs the target with 4 threads. It was run here with 3.
- A hint that states the read pointer's range, which would let the old
  reading pass, was tried. Its syntax could not be settled because the
  checker's pages on hints are not installed on this machine.
- signoff/pending still lists ``equiv_wdec``. The row can go once this fix is
  in CI.
