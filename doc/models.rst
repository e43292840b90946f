Protocol models
===============

The ACK, resend and credit rules of Wels-RTE are checked in two Murphi models before the scoreboard and lookup RTL is written. The message model follows frames, holes, descriptors and credits between the block, the frame store, the TCP engine and a lossy network. The pipeline model follows the scoreboard, the lookup and the ring writes cycle by cycle, with every table that they share. Both run under rumur (installed from the Debian package ``rumur``).

Running the models
------------------

You run both models with ``make model``. The make fragment ``model/model.mk`` generates C with rumur, compiles it with ``cc -O2 -mcx16 ... -lpthread``, runs each verifier on four threads and writes its log to ``build/model/``. A model fails the target when it reports an error or runs past five minutes. You can run one model alone with ``make model-messages`` or ``make model-pipeline``. CI does not run the models.

Idle fields (empty queue entries, free holes, released index entries) are undefined with ``undefine``, so that states differ only in what the design can still read. A read of an undefined field stops the verifier with an error, which is how the pipeline model shows that a stale or never-written SRAM entry reached a compare.

Message model
-------------

``model/messages.m`` carries one source port, the ring, the frame store with its write and read channels, the scoreboard, the resend queue, the resend builder, the merge, the TCP engine, a network that can lose or deliver every segment (resends included) and a receiver that can discard SACKed data. Sequence space is counted in whole frames.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Frames in the transfer
     - 4
   * - Ring slots (and source credits)
     - 2
   * - Write bursts a frame
     - 2
   * - Scoreboard entries
     - 2
   * - Resend queue depth
     - 2
   * - SACK blocks an ACK
     - 2 (every received run above the cumulative ack)
   * - Engine window
     - 1 or 2 frames, chosen at reset

The model checks the following:

* Ownership. A slot is released only when the cumulative ack has passed its frame, every write burst of the frame has been answered and no resend read of it is in flight. Credits are conserved, and a credit that arrives at a source port with all its credits is an error.
* Data. Every resend carries its own frame's data in both bursts. The frame store holds the previous lap's data in a slot until the new write lands.
* Order. New frames leave in sequence order, and no resend is sent for a frame at or beyond ``snd_nxt``. Holes lie between ``snd_una`` and ``snd_nxt``.
* Unexpected messages. A write response without an outstanding burst, read data without a read, a second credit and a cumulative ack beyond ``snd_nxt`` are errors.
* Deadlock. From every reachable state a state can be reached in which every frame is ingested and sent, the cumulative ack equals ``snd_nxt`` and every credit is back at the source (rumur ``liveness``, which assumes that delivery is fair).

Pipeline model
--------------

``model/pipeline.m`` has one rule for a ``core_clk`` cycle. In each cycle the inputs choose whether a frame is ingested, whether the engine takes the next new frame and which of its two units are lost, and which ACK descriptor arrives. The receiver's cumulative ack and SACK runs are computed from the lost units, and a resend reaches the receiver as soon as its descriptor is enqueued.

.. list-table::
   :header-rows: 1

   * - Table or register
     - Model
   * - Frame index
     - 2 banks of 2 words, 2 entries a word, frame position p in bank (p/2) mod 2 and word p/4, written only as whole words
   * - Even-entry register
     - holds an even frame until its odd partner arrives, read by the lookup
   * - Stalled index write
     - one word, held while the lookup reads the row in that cycle
   * - Group-start table
     - one word of 2 groups, read once when ingest enters it, filled in flops and rewritten whole at each group start
   * - Summary
     - start of group 0, with the displaced entry kept until the old lap's frame at position 7 is credited
   * - Scoreboard
     - 2 entries of first byte, last byte and walk pointer, and the highest SACKed byte
   * - Ring
     - 8 frames of 2 units, sequence numbers modulo 32 with serial compares

The timing follows the first-resend pipeline of the specification. The ACK is registered in cycle 1, checked against the window in cycle 2, and its lowest new hole is loaded into the lookup request in cycle 3. The lookup reads the summary and the group-start word in cycle 6 and the index row in cycle 8, and writes the descriptor in cycle 10. Cycles 4, 5, 7 and 9 only register, because with one group-start word the summary compare has nothing to choose. The scoreboard applies the cumulative ack with block 0 in cycles 4 and 5 and block 1 in cycles 6 and 7. When the lookup is idle, it continues the walk of the first hole whose walk pointer is short of its end. The lookup has priority on both SRAM ports, so an index word write and a group-start read or write wait a cycle when they meet a lookup read.

The model checks the following:

* Lookup. A descriptor is written only for the frame that holds the looked-up byte. The lookup drops its request in cycle 10 if the cumulative ack has passed the byte. A read of an index or group-start entry that is stale or was never written is an error.
* Lost bytes. Whenever the ACK path, scoreboard and lookup are idle and no hole is left to walk, every lost unit below the highest byte that an ACK has revealed has been resent.
* Latency. A new hole from an ACK that arrives while the pipeline is idle gets its first descriptor within 10 cycles of the accepting cycle, whichever block reveals it. The model reaches 10 cycles (the cover ``first resend at the bound``) and never more, which leaves 3 cycles under the specification's limit of 13 for register stages across the index array.

Decisions taken while writing the models
----------------------------------------

The following rules were settled while the models were written, and they must go into the specification:

* The resend builder compares the descriptor's frame end with the cumulative ack again in the cycle in which it issues the AR, and drops the descriptor if the ack has passed. The read counts as in flight from that cycle until its last R beat.
* A frame's writes count as answered when the B response of its last burst has arrived, counted for that frame. A slot with no write outstanding is not enough, because a resend after ``tcp_ack_rto`` can ask for a frame whose last burst has not been issued yet.
* The group-start compare takes the start of a word's first group from the summary, and the other entries of the word that ingest is filling from the fill flops. The SRAM word is used only for words that ingest is not filling.
* A group or frame takes part in a compare only while its first frame is live. The group of the oldest frame always qualifies, because the byte of a live hole is never below the oldest frame.
* A lookup writes its walk back only to a hole whose walk pointer still equals the looked-up byte. An extension or a timeout that restarts a walk while the lookup is in flight therefore keeps the restart.
* The merge samples ``tcp_tx_new_ok`` when it chooses the next frame. At the message level the window has room at the start and can only grow until the engine takes the frame.

What the models leave out
-------------------------

The message model counts whole frames, so SACK edges inside a frame are left to the pipeline model. It has one source port, one outstanding resend read and four frames, so only one slot is reused twice. It does not model the CRC, the header rebuild or the register port.

The pipeline model was cut to finish within five minutes. Its full state space did not finish in five minutes even with fixed frame lengths, so the run is bounded at 36 cycles from reset, which covers a lap change in a full ring with lookups in flight (the cover ``lookup in flight across a lap change in a full ring``). Within that bound it leaves out:

* variable frame lengths (every frame is 2 units long, so a hole can still start inside a frame),
* the loss of both units of one frame (a loss of the first or the second unit is modelled),
* more than 3 frames sent and not yet released,
* an ACK arriving while the scoreboard is still applying the previous one, so a window check against a highest SACKed byte that is one block stale is not covered,
* ACKs that report a later run ahead of an earlier one, and receivers that discard SACKed data,
* the wait for a free credit walk read, and any credit walk timing other than release in the first cycle that allows it,
* a choice between summary words, since the ring holds one group-start word (the displaced entry is kept as specified but can't select a wrong word),
* the resend queue filling up, and back-to-back lookups in the pipeline (one request at a time),
* a check that the pipeline drains, because a depth-bounded run can't prove it. The message model checks progress.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - messages
     - 3,771,123
     - 26,218,567
     - 56 s
     - no error, liveness holds
   * - pipeline, depth 36
     - 8.2 to 9.8 million
     - 37 to 46 million
     - 79 to 106 s
     - no error, both covers hit

Each run used four threads. The bounded run explores a slightly different number of states from run to run, because the threads reach the depth bound in a different order.

Counterexamples
---------------

Each case below was found by a model, fixed in the model as stated, and must be tested by the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Failing sequence
     - Fix
     - Testbench stimulus
   * - Resend of a reused slot
     - messages
     - The builder took a descriptor for frame 0 before the ack passed it. The ack then passed frame 0, the credit walk released slot 0 since no read was in flight, and frame 2 was ingested into it. The builder issued its read and sent frame 0 with frame 2's first burst.
     - Compare the ack again in the cycle of the AR (see above).
     - Hold ``fs_arready`` low while the builder holds a descriptor, deliver an ACK whose cumulative ack passes that frame, and keep ``fc_rx`` busy so that the slot is reused. No resend of the frame leaves and its credit returns exactly once. The run ``+test=models +seed=12`` does this in its reused-slot phase.
   * - Stale group-start entry
     - pipeline
     - In the first lap, frame 4 (the first of group 1) was ingested and its group-start word write waited behind the lookup's group-start read. The lookup, which looked for byte 0, read the entry of group 1 from the SRAM, which had never been written, and could have picked the wrong row.
     - Take group 0 from the summary and the word being filled from the fill flops.
     - Start a lookup so that its group-start read falls one to three cycles after the first frame of a group is ingested, both in the first lap after reset and at a lap change with the ring full. The resend is the frame that holds the hole's first byte. The run ``+test=models +seed=12`` does this in its first-lap and lap-change phases.
   * - Walk skips an extended hole
     - pipeline
     - With both scoreboard entries in use, an ACK with blocks [1,2) and [5,6) split hole [0,4) and then appended beyond the highest SACKed byte, which extended hole [2,4) to [2,5) and restarted its walk. The early lookup for byte 4 then wrote its walk back as 5, so lost unit 2 was never resent.
     - Write the walk back only when the hole's walk pointer equals the looked-up byte.
     - Fill every scoreboard entry (``SB_ENTRIES``), then send an ACK whose last block lies beyond the highest SACKed byte so that the append extends the highest hole. Every lost byte of the extended hole is resent. The run ``+test=models +seed=12`` does this in its extended-hole phase.
   * - New frame blocks the resend
     - messages, merge without ``tcp_tx_new_ok``
     - With a one-frame window, frame 2 was lost and the merge offered new frame 3 while the window was full. The resend of frame 2, which would open the window, waited behind frame 3 for good (liveness violated after 3,818,373 states).
     - Start a new frame only when ``tcp_tx_new_ok`` was high.
     - Let the TCP model hold a window smaller than the ring, drop one frame and keep new frames waiting. The resend leaves while ``tcp_tx_new_ok`` is low and the transfer completes. The run ``+test=window +seed=7`` does this in its first phase.
   * - Discarded SACKed data without a timeout
     - messages, ACKs without ``tcp_ack_rto``
     - The receiver SACKed frame 3 and then discarded it. The scoreboard held no hole for frame 3, so the cumulative ack stopped there.
     - ``tcp_ack_rto`` (as specified).
     - Drop a frame and its first resend, and separately drop the last frame before an idle gap. Both runs end with the cumulative ack at ``snd_nxt`` and every credit returned. The run ``+test=timeout +seed=6`` does this in its first two phases.
   * - Timeout that keeps the SACK state
     - messages, timeout appending only from the highest SACKed byte
     - The receiver SACKed frame 2, which set the highest SACKed byte to ``snd_nxt``, and then discarded it. The timeout appended nothing and frame 2 was never resent (liveness violated after 10,200,340 states).
     - On ``tcp_ack_rto`` replace every hole with one unwalked hole from the cumulative ack to ``snd_nxt`` and ignore the ACK's SACK blocks.
     - SACK a frame, withdraw it from the receiver, then assert ``tcp_ack_rto``. The frame is resent and the transfer completes. The run ``+test=timeout +seed=6`` does this in its third phase.
