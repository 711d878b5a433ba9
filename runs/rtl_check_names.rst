===========================================
RTL check: renumbered carry-save registers
===========================================

The sign-off command's ``rtl`` check was run on the clock-tree database of RTL commit
849869c (``signoff run signoff/cotopaxi_jm.toml -D stage=4_cts --only
size,equiv,rtl,structure,crossings,placement,macros,grid,gatesim``). Every other check in
that run passed, gatesim with 22 of 22 runs. ``rtl`` failed after 809 s:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 809 s
           fail registers: 140 of 10790 registers' next states differ from the RTL:
           u_deskew.s1_advance_carry[0][10], u_deskew.s1_advance_carry[0][11], ... and 135 more
           note: 3 registers of the RTL have no partner: u_deskew.c3_third_sum[2], ...[1], ...[0]

The 140 points were ``s1_advance_carry[lane][2..18]`` and ``s2_advance[lane][2..19]`` in
the deskew unit, and ``equiv`` (final netlist against the synthesized one) passed, so the
difference lay between the RTL and synthesis.

Cause
=====

We synthesized ``deskew_tie`` alone with the flow's pass order and compared it with the RTL.
The slang front end reads the unpacked arrays ``s1_advance_sum [LANES]`` and
``s1_advance_carry [LANES]`` as memories. Carry bit 0 is always zero (the carry word is
shifted left by one), and ``opt_mem`` removes that constant bit of the memory
(``removing const-0 lane 0``). ``memory_map`` then creates 19-bit registers whose wires start
counting at the old bit 1, and ``opt_dff`` removes two more constant bits. The flops are
named after those wires, so the flop called ``s1_advance_carry[lane][k]`` holds RTL bit
k + 1. The check pairs registers by name and so compared each carry flop with its
neighbour, and ``s2_advance``, which adds the pair, differed in turn.

A SAT miter of the two cones from ``pop_word`` proved the netlist's ``s2_advance`` equal to
the RTL's on all 80 bits, and each netlist carry flop ``[k]`` equal to RTL bit k + 1
(the same miter fails for bit k). A co-simulation of 2,987 random cycles agreed. The
function was right; only the register names were shifted. The three ``c3_third_sum`` bits
are dead registers that synthesis removed, which the check notes without failing.

Fix
===

The two arrays are declared packed (``logic [LANES-1:0][19:0]``), so synthesis sees plain
registers and keeps their bit positions. The uses are unchanged, and the bench passes on
the changed RTL (19 of 19 items, ``bench_fft_cycles`` 2,888). This is the last RTL change
before RTL freeze (commit a975d31), and the whole flow was run again from synthesis.
