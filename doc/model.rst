Lookup protocol models
======================

The tracker keeps a reader count for every page in flight. An attention engine that gets a hit may read the
old page until it releases it, so a page must never be committed, and its old frame handed out again, while an
engine holds a counted hit on it. We checked this in two Murphi models before writing the tracker RTL: one of
the messages between the engines, the tracker, the lane and the page table, and one of the tracker pipeline,
cycle by cycle. ``make model`` runs both in three revisions and fails unless each ends as expected.

.. list-table::
   :header-rows: 1

   * - revision
     - lookup for a page whose commit has issued
     - commit issue
     - expected result
   * - plan (``PLAN``)
     - hit, counted
     - ignores lookups in compare
     - counterexample to ``no commit with a counted reader``
   * - shipped base (``BASE``)
     - retry, not counted, also when the commit issues in the lookup's compare cycle
     - ignores lookups in compare
     - no error
   * - control ECO (``ECO``)
     - miss, not counted
     - held for a cycle while a lookup for its page is in compare
     - no error

The constant ``REVISION`` at the top of each model selects the revision. model/Makefile writes a copy of each
model per revision into build/model, generates the verifier with 4 threads, compiles it with ``-O2 -mcx16`` and
runs it with a limit of 300 s. A plan run passes only when it stops on the commit race, and a base or ECO run
only with ``No error found``. An unreached cover is an error in every run, so a pass is not vacuous.

Message model
-------------

model/kvq_messages.m has one page, two engines, a count maximum of 2 and at most two hits an engine, so a third
lookup finds the count full. Every message is handled whole by its receiver, and each channel holds one
message. A message that the receiver does not expect in its state is an error: a done for a page not in
flight, a second done, an acknowledge without an issued commit, a second commit of a page, and a release of a
counted hit that does not hit.

- Engines send lookups and releases. A hit is held until the engine releases it. On a miss the engine reads the
  page table and reads whatever frame it maps. A retry is dropped and the engine may try again.
- Software pushes the page, the lane reports it done with or without an error, the tracker issues the commit
  or retires a failed page at count 0, and the page table takes the commit and acknowledges it.
- A failed page may be pushed again, and after a commit the page-table client may reuse the source frame.

It checks that no engine holds a counted hit while the commit is issued or after it (ownership), that the
source frame is not reused under a counted hit or a page-table read (data), that the count equals the hits
counted and not yet released, and that from every state the page can settle with no message in flight
(deadlock, a Murphi liveness property). It leaves out the pipeline, several pages, reset, and read errors
apart from the error flag given with done.

Pipeline model
--------------

model/kvq_pipeline.m advances the tracker by one clock edge per rule. It holds two entries (valid, source
page, done, failed, issued, count), two lookup ports with their capture, compare, resolve and output registers,
the page-table register, the hits each engine holds, and a ghost count of counted readers per page. At each
edge it draws:

- a request on each port: idle, a lookup of either page, or a release of a hit that the engine holds (an
  engine has at most one hit or counted lookup a page in flight)
- ``pt_ready``, while ``pt_valid`` is high
- one scheduler or lane event: allocation of a page not in flight into the lowest free entry, done, or done
  with error

Its invariants cover ownership (no issued commit with a counted reader, no page leaves the tracker with one,
every release of a counted hit is counted, one entry per page), data (the count equals the counted readers,
and the engines account for every reader) and order (the page-table register holds exactly the one issued
entry). For deadlock, every state is checked to drain within 24 edges when the engines release what they hold,
the lane finishes every page and ``pt_ready`` stays high. Covers make sure that two lookups meet on one entry,
a lookup and a release meet, the count saturates, a lookup meets an issued commit, a lookup is in compare as
its commit would issue, a failed page waits for a lookup and for the page-table register, and a second commit
waits for ``pt_ready``.

To run in under a minute the model leaves out:

- two of the four ports, 30 of the 32 entries, and all pages but two
- the count range (its maximum is 1 against 15, which keeps saturation reachable with two ports)
- the status encoding: the registers after compare keep only whether a lookup was counted, and on which page,
  because the tracker never reads them back
- read errors apart from done with error, since an entry acts on its error flag only once done
- more than one scheduler or lane event in a cycle, reset, ``head_busy`` and ``entries_in_use``

Cycle semantics
---------------

These are the decisions that the models and the RTL (rtl/ctrl/kvq_tracker.sv) share. Edge ``E`` accepts a
request into the capture register.

- The compare cycle runs from ``E`` to ``E+1``. The count and the retry decision are written at ``E+1`` and the
  response is sampled at ``E+4``.
- An entry allocated in cycle ``n`` is written at the edge that ends it, so it answers lookups accepted at that
  edge or later. A lookup in compare during cycle ``n`` misses.
- A commit issues only into an empty page-table register, so ``pt_ready`` reaches neither the lookup path nor
  the retirement data. Commits therefore leave at most every other cycle, far above the rate of one page per
  68 cycles.
- The lowest ready entry commits first. A commit is issuing in the cycle whose end raises ``pt_valid``. In the
  base, a lookup in compare in that cycle answers retry and is not counted. In the ECO, that commit is held
  instead and the lookup is counted, so the commit then waits for its release.
- The entry is freed at the edge after the one that accepts the commit, so that ``pt_ready``, which arrives late
  from the pin, drives only the page-table register and one flop. A lookup in compare during the accepting
  cycle or the cycle after it still sees the issued commit, and a lookup accepted at the edge after the
  accepting edge misses. The pipeline model frees the entry at the accepting edge; the extra cycle only
  lengthens the time in which a lookup sees the issued commit, so it adds no new interleaving of counts and
  commits, but it is not model-checked as written.
- A release for a page whose commit has issued misses, because the count is then 0.
- A failed page (read error or B error) is retired once done and at count 0. It is not retired on a read error
  alone, since a later done would then hit a reallocated entry. Until it retires, lookups hit and are counted.
- A failed page goes ahead of a commit issue, only while ``pt_valid`` is low, and is held while a lookup for its
  page is in compare. One entry retires a cycle, and ``retire_valid`` for a commit comes one cycle after ``pt_ready``, in a cycle
  in which no failed page retires.
- ``head_busy`` is registered and also counts an allocation of ``head_page`` in the same cycle.
- ``lk_req_ready`` is a register, low from the third ``clk`` edge after ``rst_n`` falls until the fifth after it
  rises.

The miss answer of the ECO relies on the page-table client: an engine that reads the old mapping after a miss
must be known to it, and the client must not reuse the source frame before that engine is done. With that rule
taken out of the message model, the ECO run fails on ``no reuse under a reader``.

Counterexamples and testbench cases
-----------------------------------

``commit_race`` comes from the pipeline model in the plan revision (3 edges):

.. list-table::
   :header-rows: 1

   * - edge
     - inputs in the cycle before
     - state after the edge
   * - 1
     - allocate page 0
     - entry 0 holds page 0, count 0
   * - 2
     - lane done for entry 0, lookup of page 0 on port 1
     - entry 0 done, lookup captured
   * - 3
     - none (the lookup is in compare, entry 0 is ready to commit)
     - ``pt_valid`` high for page 0 and count 1: committed with a counted reader

The testbench drives done and a lookup so that the lookup is in compare in the cycle in which the commit
becomes ready. The base must answer retry with the count at 0 and raise ``pt_valid`` at the next edge. The ECO
must answer hit, keep ``pt_valid`` low, and commit only after the release. The same trace is found in the base
without the issuing term and in the ECO without the hold.

``issued_lookup`` comes from the message model in the plan revision: an engine sends a lookup, the page is
pushed and reported done, the commit issues, and only then does the tracker take the lookup and count it. The testbench holds ``pt_ready`` low after a commit issues and
sends a lookup and a release on each lookup port. The lookups must answer retry (base) or miss (ECO), the
releases miss, and the payload must stay stable until ``pt_ready``.

``retire_race`` comes from the pipeline model in the base revision with the failed-page hold taken out: page 0
is allocated, done with error arrives with a lookup of page 0 captured, and at the next edge the entry is freed
while the lookup in compare is counted. The testbench drives the same inputs and expects a hit, no
``retire_valid`` in that cycle, and ``retire_failed`` only after the release.

ECO variants and their testbench cases
--------------------------------------

The ECO revision of both models finds no error, so we also check it with one of its rules taken out at a
time. ``make eco-model`` (eco/eco.mk) writes each variant into build/eco/model with a single ``sed`` edit of
the ECO copy and passes only when the verifier stops on the invariant named for it. Each trace became a
case of the testbench run ``eco_tracker``, which drives the same sequence at the macro's ports on the ECO
RTL and expects the ECO's answers.

.. list-table::
   :header-rows: 1

   * - variant
     - rule taken out
     - stops on
     - trace
     - testbench case
   * - ``pipeline_no_hold``
     - the commit hold (``issue := !lookup[commit]``)
     - ``no commit with a counted reader`` (645 states)
     - allocate page 0; done with a lookup of page 0 captured on port 1; the commit issues while the lookup
       in compare is counted
     - ``commit_race``: the lookup on lk1 is in compare in the cycle the commit would issue, and must hit,
       with ``pt_valid`` low until its release has been compared
   * - ``pipeline_counts_issued``
     - the block on an issued commit (lookups counted whatever ``issued`` says)
     - ``no commit with a counted reader`` (516 states)
     - allocate, done, the commit issues at the edge that captures a lookup on port 1, which is counted in
       the next cycle with ``pt_ready`` low
     - ``issued_lookup``: the lookup on lk1 is accepted at the edge that raises ``pt_valid``, with
       ``pt_ready`` held low; it must miss and leave no hit held
   * - ``pipeline_no_fail_hold``
     - the failed-page hold (``retire := !lookup[fail]``)
     - ``no page leaves the tracker with a counted reader`` (670 states)
     - allocate page 1; done with error and a lookup captured on port 1; the entry is freed while the
       lookup is counted
     - ``retire_race``: the last B answers SLVERR and the lookup on lk1 is in compare as the page would
       retire; it must hit, STATUS must show the entry until the release, and the release must hit
   * - ``messages_no_client``
     - the page-table client's record of readers (``table_readers[SOURCE] = 0`` in the reuse rule)
     - ``no reuse under a reader`` (431 states)
     - engine 1 misses before the push and reads the page table, engine 0 hits and releases, the commit is
       taken and the source frame is reused while engine 1 still reads it
     - ``reuse``: lk1 misses before the push, lk0 hits and its release hits, and lk1 misses again while the
       commit waits on ``pt_ready``

The RTL adds one cycle between done and a commit being ready, so every case times its lookup from the
measured delay between the held last B response and the commit offer, not from the model's edge count. The
reuse under a reader cannot be seen at the ports, since the source frame belongs to the page-table client.
The case checks the answers that the client relies on, and the rule itself is stated in
doc/integration.rst. Without ``+eco_ctrl`` the same run passes on the base RTL, where ``commit_race``,
``issued_lookup`` and the lookup under the offer in ``reuse`` answer retry and the commit is not held. With
``+eco_ctrl`` it fails on the base RTL at its first case, because the commit rises while the lookup is in
compare.


.. list-table::
   :header-rows: 1

   * - model
     - revision
     - states
     - rules fired
     - time
     - result
   * - kvq_messages
     - plan
     - 220
     - 421
     - 0 s
     - counterexample, as expected
   * - kvq_messages
     - base
     - 2,091
     - 6,207
     - 0 s
     - no error
   * - kvq_messages
     - ECO
     - 2,083
     - 6,185
     - 0 s
     - no error
   * - kvq_pipeline
     - plan
     - 453
     - 553
     - 0 s
     - counterexample, as expected
   * - kvq_pipeline
     - base
     - 191,880
     - 2,330,652
     - 50 s
     - no error
   * - kvq_pipeline
     - ECO
     - 188,232
     - 2,235,372
     - 48 s
     - no error

The whole ``make model`` took 2 min 15 s on 4 threads. The plan runs stop at their first error, and the state
counts of those runs vary a little between runs because the verifier is multithreaded.
