==============================
First synthesis and N_BFLY
==============================

Each level was counted at its first synthesis of the full RTL. The correlator was synthesized alone with both
values of ``N_BFLY`` (Yosys ``read_slang``, ``synth``, mapped to the slow-corner library, macros as black boxes):

===========  ======  =====  =====================================
N_BFLY       cells   flops  last captured pixel to result (cycles)
===========  ======  =====  =====================================
1            22,626  3,352  11,734 (11.4 line times)
2            30,427  4,126  9,156 (8.9 line times)
===========  ======  =====  =====================================

The rest of the top's own logic came to about 11,650 cells, so the top is nearer its planned 14,000 cells with one
butterfly, and ``N_BFLY`` is 1. With one butterfly the result is ready about two line times before the line start
that carries it, so the slot is 46 line times (the limit is 48); the testbench's workload run measures
``correction_line_times`` 46.

The flow's synthesis (``ABC_AREA``, hierarchy kept, ABC buffers removed) gives larger counts, because its ABC
script maps for delay:

========  ==================================  ==========================
Level     flow synthesis                      planned
========  ==================================  ==========================
bbr_band  58,581 cells, 51,359 of them logic  17,000 (limit file 34,000)
bbr_top   48,023 cells, 44,432 of them logic  14,000 (limit file 28,000)
========  ==================================  ==========================

Sign-off's size check (``signoff run --only size``) fails at both levels, the partition with 51,359 logic cells
against 51,000 and the top with 44,432 against 42,000, and both items stand in signoff/pending. The correlator takes about 29,000 of the top's cells in this synthesis and the
four attitude-sample queues of bbr_model about 9,400. Neither level was padded or cut; area recovery in the
correlator (two CORDIC steps per stage) and in the queues has not been tried.
