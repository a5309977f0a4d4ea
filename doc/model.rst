Model checking
==============

The replay protocol and the transmit pipeline are checked with two Murphi
models before their RTL is written. ``model/replay.m`` describes the link at
message level, with the block and the host each running the receive and
transmit rules of the interface specification. ``model/txpipe.m`` describes
the transmit side of ``tl_pack`` and ``tl_replay`` cycle by cycle, from the
registered choice flags to the ``ltx`` port and the replay buffer. ``make
model`` generates each verifier with rumur, compiles it and runs it (see
`Running the models`_). The replay model is also run with the block's time-out
off, as a ``REPLAY_TIMEOUT`` of 0 sets it (see `Time-out off`_).

Replay protocol model
---------------------

The block and the host each hold a sender (sequence counter, window, replay
buffer, replay pointer) and a receiver (expected number, nak pending mark),
both written once and used on both sides. Each direction has an in-order link
for flits and an in-order channel for acknowledgements. A sender starts a
flit only when its link has room, and a receiver takes a flit only when its
acknowledgement channel has room. Either side may time out whenever it has
unacknowledged flits, is not replaying, and neither its own link nor its
acknowledgement channel holds anything. The block does so only while its
time-out is on.

Flits carry the payload the credit loops need. Host flits carry at most one
read command and the host's response-slot and read-line credits. Block flits
carry command credits, at most one read line and at most one R. On the block
side a command takes a table entry and a queue slot, leaves the queue for
memory only when read-buffer lines for its whole length are free, and its
lines return one at a time. A command credit is returned by the rule of the
Credits section: ``O`` plus the queue count below ``CMD_CREDITS`` and ``O``
below the free table entries. A line leaves with a read-line credit and
releases its buffer line when it is placed in a flit. A read's R enters the
response queue when the flit with its last line is started, and leaves with a
response credit.

.. list-table:: Sizes of the replay protocol model
   :header-rows: 1

   * - item
     - model
     - block
   * - sequence numbers
     - modulo 4 (gap 1, duplicate 2 and 3)
     - modulo 256
   * - window
     - 2
     - 64
   * - flits in flight on each link
     - 1
     - set by the link layer
   * - acknowledgements in flight each way
     - 1
     - set by the link layer
   * - host tags, table entries, queue slots
     - 1, 1, 1
     - 512, 512, 32
   * - ``CMD_CREDITS``
     - 1
     - 32
   * - read length, read-buffer lines
     - 1 line, 1 line
     - 1 to 4 lines, 128 lines
   * - host response and read-line credits
     - 1 and 1
     - set by the host

Each flit also carries a serial number modulo 8 that only the model sees, so
a flit whose sequence number matches but which belongs to another lap is
caught.

.. list-table:: Checks of the replay protocol model
   :header-rows: 1

   * - check
     - how
   * - every flit taken exactly once and in order
     - the taken flit's serial number equals the receiver's expected serial
   * - lines of a read in order, R after its data
     - the host checks the line index and that every line of the tag has
       arrived before its R
   * - unexpected messages
     - a command without a credit, table entry or queue slot, a line or R for
       a tag with no command, and credits beyond what the other side granted
       are errors
   * - credits conserved
     - for each kind, credits held plus credits due plus credits in flits the
       far side has not taken equal the total granted
   * - credits come home
     - when everything has drained, the host holds ``CMD_CREDITS`` and the
       block holds every credit the host granted
   * - deadlock freedom
     - from every reachable state, a drained state can be reached with no
       further loss (rumur liveness)

Loss is possible until the rule "losses end" fires, after which only loss-free
steps remain. The liveness property asks for a drained state with losses
ended, so a lost flit, nak or acknowledgement must always be recoverable.

Transmit pipeline model
-----------------------

One rule is one ``clk`` cycle. Its parameters are the inputs of that cycle:
``ltx_ready``, whether a transferred flit is lost, a ``line_issue``, a credit
return from the host, and what ``tx_ack`` shows (nothing, an acknowledgement,
a nak or a time-out).

.. list-table:: Timing in the transmit pipeline model
   :header-rows: 1

   * - cycle
     - step
   * - ``c``
     - template chosen from the registered flags, or a replay read issued;
       stream words, R slots and credits are claimed and the sequence number
       is assigned at edge ``c+1``
   * - ``c+1``
     - slot mux reads the claimed stream words, which must be present; the
       flit enters the output stage at edge ``c+2``
   * - ``t``
     - the flit at the head of the output stage transfers when ``ltx_ready``
       is high
   * - ``t+1``
     - a new flit that transferred in cycle ``t`` is written to the replay
       buffer, at edge ``t+2``

A ``line_issue`` in cycle ``k`` brings three words into the stream queue at
edge ``k+2``, and the flags count them from edge ``k+1``. The host model takes
transferred flits under the receive rules and owes an acknowledgement or a nak.
It returns one owed credit at a time after any delay.

The flags are those of the plan, each exact at its edge:

- stream words ready or arriving at the next edge, less the words held by
  the choice register, saturated at 3
- offset of the next data header, 0 to 2
- responses ready, saturated at 3
- response credits at least ``r``, a read-line credit
- replaying, window full
- the skid can take two more flits
- the response queue can take two more entries

.. list-table:: Sizes of the transmit pipeline model
   :header-rows: 1

   * - item
     - model
     - block
   * - slots after the flit header
     - 3
     - 7
   * - words in a line (H and D chunks)
     - 3
     - 9
   * - templates
     - 8: (r, s) = (0,0), (0,1), (0,2), (0,3), (1,2), (2,1), (3,0), (1,0)
     - 16
   * - stream queue
     - 6 words
     - set by ``stream_room``
   * - response queue
     - 2
     - set by ``rsp_room``
   * - sequence numbers, window
     - modulo 4, 2
     - modulo 256, 64
   * - output stage
     - port register and 2 skid entries
     - the same
   * - response and read-line credits
     - 1 and 1
     - set by the host

With 3 slots and 3-word lines a flit holds at most one data header and at most
one last D, as at full size. Every line is the last line of a one-line read, so
every line produces an R through the pipeline.

.. list-table:: Checks of the transmit pipeline model
   :header-rows: 1

   * - check
     - how
   * - no flit chosen with nowhere to go (DR-7)
     - the output stage never receives a flit when full
   * - no stream word read before it arrives
     - the slot mux finds every claimed word present
   * - no flit lost or repeated
     - the host checks serial number, stream position and response index of
       every flit it takes
   * - replayed flit equals the original
     - the replay buffer entry read equals the flit as chosen
   * - replay buffer port
     - a read and a write in one cycle is an error
   * - R after its data
     - the host never takes more read R slots than reads whose last D it has
       taken
   * - line and response credits counted right
     - credits held plus credits in flits not yet taken plus credits the host
       owes equal the grant, in every state
   * - response queue
     - never overflows
   * - deadlock freedom
     - after losses end the link and host cooperate (``ltx_ready`` high,
       naks and acknowledgements delivered, credits returned); a state that
       is not drained and cannot change is reported by rumur as a deadlock

Time-out off
------------

A ``REPLAY_TIMEOUT`` of 0 turns the block's time-out replay off.
In the replay model the setting is the state variable ``timeout_on``, which the
rule "block times out" requires. Two constants set it at reset and decide
whether software may write a nonzero value later. ``make model`` makes the two
time-out-off copies of ``model/replay.m`` by changing these constants with sed,
so every run checks the same rules, sizes, invariants and liveness property.

.. list-table:: Runs of the replay protocol model
   :header-rows: 1

   * - target
     - ``TIMEOUT_OFF``
     - ``NONZERO_WRITE``
     - setting
     - expected result
   * - ``model-replay``
     - false
     - false
     - time-out on (a nonzero value)
     - no error
   * - ``model-replay-off``
     - true
     - false
     - time-out off from reset
     - deadlock after a lost block flit
   * - ``model-replay-write``
     - true
     - true
     - time-out off from reset until software writes a nonzero value
     - no error

``timeout_on`` never changes in ``model-replay``, so its states are those of the
model without the setting. The host keeps its own time-out in every run,
because the register belongs to the block.

With the time-out off, the last flit that the block sends can be lost with
nothing behind it. The host sees a gap only when a later flit arrives, so it
sends no nak, and the block never replays (counterexample 4). Rumur's deadlock
check finds this during the search, ahead of the liveness pass, so the run
reports a deadlock. ``model-replay-off`` is an expected failure. It passes only
when the verifier exits with status 1 after one error, the error is a deadlock,
and the last loss in the trace is "ltx loses a flit". A verifier that finds no
error or another error, runs past five minutes or cannot be built fails the
target. The run uses one thread, which keeps the search breadth first, so its
trace is the shortest one and the same in every run.

In ``model-replay-write`` the rule "software writes a nonzero REPLAY_TIMEOUT"
can fire in any state with the time-out off, during losses too. Its states
include every state reachable with the time-out off, and the invariants, the
deadlock check and the liveness property hold in all of them. A nak brought
about by a later flit is part of every run, since the host naks the first gap
it sees. In the stuck states of counterexample 4 the block has nothing more to
send, so only the write recovers them.

Decisions
---------

Each of these rules was needed to write a model, and the specification or the
plan states it. Where a model differs from the block's rule, `Left out`_ says
so.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - Further flits of a gap are dropped and acknowledged as ``E - 1``
       without another nak.
     - Every accepted flit is acknowledged, and one nak starts the replay of
       the gap.
   * - A replay sends every flit from its number to the newest, also those
       that an acknowledgement releases during it.
     - The host drops the released flits as duplicates. After a time-out with
       acknowledgements delayed, up to 63 of them are sent again.
   * - A read's R is placed in a flit later than the one carrying the read's
       last D. It becomes ready for the choice two cycles after that flit is
       chosen.
     - R slots come ahead of stream slots, so "a later slot" in the same flit
       is not possible, and an R made ready when the last line reaches the
       read buffer passes its data (counterexample 2).
   * - A flit that takes the last D of a read is chosen only while the
       response queue can take four more entries.
     - The read's R enters the queue two cycles after the choice, so the queue
       keeps room for the read R's of two flits already chosen and for two
       write R's from the table.
   * - The output stage is the ``ltx`` port register and two skid entries.
       "The skid can take two more flits" means both skid entries are free.
     - The flit in the choice register and the one being chosen must both fit
       when ``ltx_ready`` stays low. With only one skid entry, the same
       guarantee stops the choice whenever the port register is full, which
       halves the rate.
   * - The replay sequencer issues its first read only when no new flit waits
       in the choice register or the output stage and no replay-buffer write
       is pending.
     - New flits are written to the replay buffer in the cycle after they
       leave, so a time-out or nak can otherwise read an entry before it is
       written (counterexample 1). The buffer is single-port, and the same
       rule keeps reads and writes apart.
   * - The link layer delivers ``lrx_ack`` in the order in which the host
       sent them.
     - With sequence numbers reused every 256 flits, a nak delivered after
       later acknowledgements can name a newer flit with the same number
       (counterexample 3).
   * - The host returns response-slot and read-line credits without waiting
       for a command of its own, in a receive template 0 flit if need be.
     - Otherwise a host whose tags are all in use never returns the line
       credits that its outstanding reads need.
   * - Template 0 is always enabled, and so are templates 1 and 15
       (``TX_TEMPLATE_EN`` bits 0, 1 and 15 read as one).
     - Stream slots are never left empty, so without template 1 the last
       words of a line, and without template 15 a lone R, can wait for ever,
       and without template 0 due credits are never sent. This was found
       while writing the choice function. The models run with every template
       enabled and do not check it.
   * - A ``REPLAY_TIMEOUT`` of 0 turns off the block's time-out replay alone.
       Naks, the window, the replay limit and the host's own time-out are
       unchanged.
     - The model has to know which rules the setting removes.
   * - With the time-out off, the count of cycles without acknowledgement runs
       on. After a nonzero value is written, the replay starts when the count
       next reaches that value.
     - The model has no count and takes the time-out at any point after the
       write once the link back is quiet, so it covers every value of the
       count. The bench needs a rule for when the replay follows the write.

Results
-------

Every run was made by ``make model`` with ``MODEL_THREADS=4``.

.. list-table::
   :header-rows: 1

   * - target
     - state size
     - states
     - rules fired
     - time
     - result
   * - ``model-replay``
     - 375 bits
     - 7,992,704
     - 30,129,088
     - 158 s
     - ``No error found``
   * - ``model-txpipe``
     - 272 bits
     - 8,482,240
     - 58,723,456
     - 139 s
     - ``No error found``
   * - ``model-replay-off``
     - 375 bits
     - 218
     - 438
     - 0 s
     - deadlock, as expected
   * - ``model-replay-write``
     - 375 bits
     - 11,264,256
     - 44,185,536
     - 248 s
     - ``No error found``

The whole ``make model`` took 10 min 15 s. ``model-replay`` has the states
and rules fired of the model without the time-out setting.
``model-replay-write`` is the longest run. On four threads it took 248 s of
its 300 s (243 s and 270 s in two earlier runs), so a heavily loaded machine
can take it past the limit.

Counterexamples
---------------

**1. Time-out replays a flit not yet in the replay buffer** (``txpipe.m``, rule
of the plan). The replay read was issued as soon as replaying was set.

.. code-block:: text

   cycle 0  line_issue, ltx_ready low
   cycle 1  template 3 chosen, flit 0 (H D D)
   cycle 2  flit 0 enters the port register, ltx_ready low;
            flit 1 (the line's R) chosen; time-out
   cycle 3  replay reads entry 0, which is written only after flit 0 leaves
   Assertion failed: replayed flit differs from the original

The same happens after a nak when newer flits still wait in the skid. The rule
that the replay waits for every new flit to leave and be written fixed it.
Disabling the replay read altogether makes the model report a deadlock, which
shows that the deadlock check sees a stuck replay.

**2. R ahead of its data** (``replay.m``, with the R made ready when the last
line reaches the read buffer). After the host's read, the block took the
command, issued it, received the line and started one flit with both the R
and the line. The host takes R slots before stream slots and reported "response
ahead of its data". Holding the R until the flit with the last D is chosen
fixed it.

**3. Stale nak after a wrap** (``txpipe.m``, first version of the host model,
which could deliver a nak after later acknowledgements). The host had nak'd
flit 0 and later taken and acknowledged flits up to 2. The block then reused
number 0 for the new flit of the next lap, and the old nak of 0 arrived, found
0 in the window and released flit 3, which the host had not taken. The host model now delivers naks and acknowledgements
in order, and the decision on ``lrx_ack`` order records the requirement.

**4. Lost last flit with the time-out off** (``model-replay-off``, the expected
failure). The verifier's trace, cut to the steps that matter, is:

.. list-table::
   :header-rows: 1

   * - step
     - rule fired
     - effect
   * - 1
     - block returns a command credit
     - The block owes the host its one command credit.
   * - 2
     - block starts a flit
     - Block flit 0 carries the credit. One flit is unacknowledged.
   * - 3 to 5
     - host returns credits, block takes a flit, host takes an
       acknowledgement
     - Host flit 0 returns the host's response and line credits. The block
       takes it and acknowledges 0, which releases it.
   * - 6
     - ltx loses a flit
     - Block flit 0 is lost. The host still expects 0 and has acknowledged
       none of the block's flits.
   * - 7
     - losses end
     - Nothing is in flight and no rule can fire.

Flit 0 is the last flit of its burst. The host holds no command credit, so it
sends no read, and the block has nothing more to send. No later flit shows the
host a gap, so no nak comes, and with ``timeout_on`` false the rule "block
times out" never fires. The verifier reports:

.. code-block:: text

   The following is the error trace for the error:

           deadlock

   Startstate "reset" fired.
   ...
   Rule "ltx loses a flit" fired.
   ...
   Rule "losses end" fired.
   lossy:false
   ----------

   End of the error trace.
   ...
   Status:

           1 error(s) found.

   State Space Explored:

           218 states, 438 rules fired in 0s.

The lost flit held the host's only command credit, so the host can send no
command until it is replayed, which is the shortage of credits that the
interface specification describes. The trace has a burst of one flit. In a
longer burst the flits before the lost one are acknowledged, and the last one
is stuck in the same way.

The same setting has a second stuck state, which this run does not report
because its trace is longer. A copy of ``model/replay.m`` with the
time-out off and the rule "ltx loses a flit" disabled stopped on it after 17
steps. The acknowledgement of the block's last flit is lost on ``lrx_ack``, so
the host has every flit but the block keeps the last one unacknowledged, in its
window, until a later flit is acknowledged. The copy is not a ``make model``
target, and ``model-replay-off`` rejects its trace, whose last loss is an
acknowledgement. The interface specification states both outcomes.

Left out
--------

- Premature time-outs. Both models time out only when nothing is in flight
  towards the sender (and, in the pipeline model, no flit waits in the
  pipeline once losses have ended), as with a ``REPLAY_TIMEOUT`` longer than the round trip. A shorter
  timer adds duplicates, which the receive rules drop, but this is not
  checked.
- The replay count and ``REPLAY_LIMIT``, ``STATUS.link_error``, and every
  register write during traffic other than the nonzero ``REPLAY_TIMEOUT``
  write of ``model-replay-write``.
- In the time-out-off runs, a write of 0 that turns the time-out off again,
  writes with the time-out on, and how long after the write the replay comes,
  since the model counts no cycles.
- Every state of ``model-replay-off`` past its first error. It stops after
  218 states, and ``model-replay-write`` searches all the states reachable
  with the time-out off.
- Recovery of a stuck state by a later flit. With one tag and one command
  credit the model's host has nothing more to send once the lost flit held its
  credit, line or R, where a real host may go on sending commands.
- Writes, write-line credits and write R's. The transmit model sends only
  read R's, and command credits and template 0 appear only in the protocol
  model, because the transmit model ran past five minutes with them.
- Reads of more than one line, more than one outstanding read and more than
  one tag in the protocol model, which ran past five minutes with two tags and
  two-line reads. Lines of different reads interleaving is therefore not
  covered.
- Restricted ``TX_TEMPLATE_EN`` sets, and throughput. The rate argument for
  the skid size is the derivation above, not a model result.
- Data values, ECC, the receive path and resets.
- The acknowledgement of ``E - 1`` for further flits of a gap. The protocol
  model's receiver sends nothing for them.
- Replayed flits that an acknowledgement releases during the replay. Both
  models skip them, where the block sends them again.
- The two cycles between the choice of a flit with a read's last D and the R
  becoming ready. The transmit model makes the R ready at the choice edge and
  keeps room for two responses, where the block keeps room for four.
- Livelocks in the transmit model: its deadlock check finds states that cannot
  change, not cycles of states that make no progress. The protocol model's
  liveness check covers both.

Running the models
------------------

``make model`` runs outside CI. For each run it generates C with rumur,
compiles it with ``cc -O2 -mcx16 -lpthread`` and runs the verifier under a
five-minute ``timeout``. ``model-replay``, ``model-txpipe`` and
``model-replay-write`` fail unless the log says ``No error found``, and
``model-replay-off`` fails unless it shows the deadlock of counterexample 4.
``MODEL_THREADS`` (12) sets the verifier's threads when the C is generated,
except for ``model-replay-off``, which runs on one. The models, the
time-out-off copies and the logs are kept in ``build/model/``. Empty queue
entries, released window entries and idle pipeline registers are undefined in
both models, so that they do not multiply the states.

Bench tests
-----------

Each counterexample and decision is carried by a testbench run.

.. list-table::
   :header-rows: 1

   * - run
     - test
   * - ``+test=replay``
     - ``REPLAY_TIMEOUT`` at 1 and ``ltx_ready`` low for 1 to 4 cycles just
       after a flit is chosen, so that the time-out falls while the oldest
       flit is still in the output stage; each replayed flit must equal the
       original with the same sequence number, and none may be lost
   * - ``+test=replay``
     - a nak of the oldest flit while newer flits wait in the skid with
       ``ltx_ready`` low, and a second nak during the replay
   * - ``+test=replay``
     - one-line reads whose last D falls in the last stream slot of a flit;
       the R must come in a later flit, also when both flits are replayed
   * - ``+test=replay``
     - lost flits in both directions across more than 256 flits, with the
       link model delivering ``lrx_ack`` in order; every flit is taken once
   * - ``+test=credits``
     - one read-line credit and one response credit, all host tags in use,
       credits returned only in template 0 flits; a watchdog on progress and
       a check that every command completes
   * - ``+test=credits``
     - ``TX_TEMPLATE_EN`` written to zero; bits 0, 1 and 15 read back as one,
       and a one-line read and its R still complete
   * - ``+test=replay``
     - ``REPLAY_TIMEOUT`` at 0 and a burst whose last flit is dropped on
       ``ltx`` after the earlier flits are acknowledged, with no later flit.
       No replay may start for more than 65,536 cycles, and ``TX_REPLAYS``
       bits 31:16 must not change. Once a nonzero value is written the lost
       flit is replayed and the credits it carried reach the host
       (counterexample 4).
