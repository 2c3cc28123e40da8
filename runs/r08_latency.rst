Run r08: M16 latency at the queue write sets TRAP_PAR to 48
===========================================================

``make check-latency`` simulates the RTL in M16 with four ports at random
slip offsets 1 to 65, correctable bursts after lock, and probes the write
ports of ``u_igf0`` and ``u_igf1``. A word counts from the ``ig_in``
capture edge to the edge at which the ingress macro takes the write of
its last bit. The bound is 232 cycles.

.. list-table::
   :header-rows: 1

   * - TRAP_PAR
     - words timed
     - worst word (cycles)
     - verdict
   * - 40
     - 6,636
     - 239
     - FAIL
   * - 44
     - 6,632
     - 235
     - FAIL
   * - 48
     - 6,628
     - 231
     - PASS

The specification's cycle table had only the first word of a codeword
and gave 224 at TRAP_PAR 40. Two effects it left out set the worst word:

* A client word that carries the end of block 7 and the start of block 8
  (and likewise 15/16 and 23/24) finishes only with the next superblock,
  about 32 cycles after the one that holds most of its bits.
* ``ig_gear`` writes the superblocks of ports that finish close together
  in turn, so a port's last write can wait up to 12 cycles.

With both, TRAP_PAR 40 misses the bound by 7 cycles. TRAP_PAR 48 takes 9
cycles off the search and meets it with one cycle to spare, so TRAP_PAR is
48: the latency table decides first, and only 48 passes with the measured
worst word. It costs about 540 cells over 40 (r03).

The check uses one seed and all-data blocks, so its worst word is a
sample, not a bound, and one cycle of margin is thin.

TRAP_PAR 32, which the requirements also accept, wrapped the trapper's
6-bit search count (66 cycles) in ``ig_trap`` and stopped the search after
two cycles. The count is now 7 bits wide. ``check-latency-bad`` runs
TRAP_PAR 32 as the planted fault, which must miss the bound.
