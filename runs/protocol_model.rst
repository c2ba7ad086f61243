Protocol and pipeline models
============================

``make model`` runs the two Murphi models at four sizes, each under five
minutes (4 min 40 s in all, four threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
   * - protocol-one-group
     - 2 children, 1 group of 2 words, 1 credit, 3 operations in flight, 1
       mismatch, 1 close, 1 retry or early flit
     - 7,438,593
     - 118 to 121 s
   * - protocol-two-groups
     - 2 groups of 1 word, 1 child
     - 1,973,043
     - 25 to 27 s
   * - pipeline-two-words
     - 2 words in 2 banks, drains, 3 updates a word between drains, 2
       mismatches
     - 7,969,581
     - 42 to 44 s
   * - pipeline-three-words
     - 3 words, two in one bank, no drains, 1 mismatch
     - 12,880,528
     - 83 to 86 s

The protocol model found two faults in the plan, listed as M1 and M2 in the
design review. In M1 the aligner paired child 0's current-round flit on
stream 1 with its next-round flit on stream 0, and the controller kept the
wrong one. In M2 a retry accepted the cycle before the last drain was issued
went out the cycle after it, found the group reopened, and was admitted into
the next round. Both rules were changed in the specification and the RTL (no
same-child pairs; reopening when the last flit leaves, with a group epoch
taken at the pins), and the committed model carries the corrected rules.

The pipeline model found nothing against the plan. Broken copies showed which
rules carry the design: holding P0 until the last replayed write (released
when the last replay enters P1, an update held in P0 read a bank in the cycle
of a replayed write), freezing the bank history during the hold, the bank
rule, squashing from P1, replaying the younger updates, and forwarding from
all six operations ahead matched by word.

What the models leave out: sequence numbers, masks, lengths and malformed
flits, cycle timing in the protocol model; residues, element types, the
scoreboard and clears in the pipeline model. Both assume the lanes run in
lockstep. Every check was seen to fail on one of 27 broken copies.
