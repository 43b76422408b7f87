Doorbell slice
==============

The slice (``dvu_slice``) holds 32,768 queues of one quarter of the unit. A snoop
that reaches it is checked against the watch bitmap and, if watched, sets its bit
in the pending bitmap. A scan request from the top is given to a free scan engine,
which finds the tenant's next pending queue, clears it and returns it as a result.
The ports are those of the slice table in the interface specification (Zealandia-DVU
interface, section Slice ports), and every one of them is registered at the slice
edge, ``reset_n`` included.

Units
-----

===================== =====================================================================
Module                Contents
===================== =====================================================================
``dvu_slice``         Port registers, engine allocation, word conflict check, result port,
                      routing of engines and sets to the banks, BIST clock gate
``dvu_scan_engine``   One scan from request to result (``ENGINES`` copies)
``dvu_bank``          Read-modify-write controller of one pending bank, its set buffer,
                      its macro and its BIST controller (four copies)
``dvu_summary``       Nonempty and reserved bits of the 512 pending words
``dvu_cursor``        One 15-bit cursor per tenant
``dvu_slice_ingress`` Snoop queue, watch check and set queue
``dvu_slice_cfg``     Watch macro and its BIST controller, the clear, watch accesses,
                      resync and BIST sequencing
``dvu_fifo``          Flop FIFO with the head in the first slot
``dvu_find_first``    Lowest set bit, as a balanced tree
===================== =====================================================================

The pending bitmap is four ``fakeram7_128x64`` banks. Word ``w`` is row ``w[8:2]``
of bank ``w[1:0]``, so one bank row holds exactly one pending word and a word
reservation is also a row reservation. The watch bitmap is one ``fakeram_256x128``.

The scan pipeline
-----------------

Cycles are numbered as in the table of the specification's section The grant
loop. A register named in a row is loaded at the end of that cycle.

===== ================================================================================
Cycle Work
===== ================================================================================
0     Top: DRR pick and request register.
1     Request input register.
2     The lowest idle engine takes the request. The cursor of the tenant is read (a
      cursor write still in flight, or one given in this cycle, is taken instead),
      and the range decodes are registered.
3     Search. The candidates are the words that are nonempty and in the range,
      held or not. Each 64-word chunk gives its lowest candidate, and the cursor's
      own chunk also gives its lowest candidate at or above the cursor's word. The
      check that the cursor lies in the range is made here as well.
4     Selection. The cursor's chunk from the cursor upward wins, then the later
      chunks, then the chunks from the start of the range. A cursor outside the
      range starts at the first word of the range. If another engine holds the
      word, or held it in cycle 3, the engine follows an engine that claims it or
      searches again (see Followers), and selects nothing. Otherwise the selected
      word is reserved.
5     Bank read. The engine waits here while its bank is busy.
6     Read data, with the buffered sets of the row. In the cursor's own word the
      first set bit at or above the cursor's bit is taken, otherwise the lowest set
      bit. The summary snapshot for ``more`` is taken.
7     Write-back with the bit cleared and the sets that arrived since the read. The
      result register at the slice edge is loaded and the cursor write is issued.
8     Top: result register. In the slice, the release of the word and a clear of its
      summary bit land.
9     Top: FIFO write and credit return.
===== ================================================================================

From the top's request register to the result register at the slice edge this is
seven cycles, and the loop closes after ten without bank contention. A result leaves
in cycle 7 only if no lower engine offers one in the same cycle. A waiting engine
offers its result again in every following cycle.

An engine repeats cycles 3 and 4 when a lower engine selects the same word in the
same cycle. A scan that finds no candidate returns from cycle 5 on with
``res_found`` clear and skips the bank.

The cursor moves to the bit after the one taken if the word still has a set bit
above it. Otherwise it moves to bit 0 of the next word of the range, wrapping from
``2*last + 1`` to ``2*first``. A scan writes the cursor only if the cursor still
holds the value that the scan read. Each engine watches the cursor writes of its
tenant from its read on, and a write of another value keeps it from writing. An
engine that searches again after cycle 4 takes the cursor as last written.

Followers
---------

Several scans of one tenant run at once in a slice, but they keep the order of
local indices. A scan takes the first nonempty word from the cursor on and never
passes over a word that another scan holds, since that scan may leave pending
bits above the cursor in it, and those come first. This holds wherever the word
lies, so with the cursor on an empty word the scans that start after the first
one stop at the word it took. An empty write-back clears the summary bit a cycle
late, so a word whose holder was busy in the search cycle also counts as held,
and the engine searches again instead of reading it. For a held word:

* In cycle 4 the engine follows the last engine of its tenant that claims the word:
  the holder, or an engine that already follows the holder. An engine that has a
  follower, or is in its write-back, takes no new one. Of two engines that ask to
  follow one engine in a cycle, the lower one follows. An engine that finds no
  engine to follow searches again, and so does a follower whose holder gives up the
  word.
* The follower waits for its holder's write-back. If the holder's result cursor
  stays in the word, the follower takes the word over in that cycle: it picks the
  first pending bit at or above that cursor from the data being written, which
  carries the buffered sets, and writes back in the next cycle. The word stays
  reserved. A bank with no read data to give in a cycle gives the engine
  write-back of that cycle on its read data instead.
* While it waits, the follower searches the summary from the word after its
  holder's, wrapping by its own range, as in cycle 3. If the holder's result
  cursor moves to bit 0 of that word, the follower selects in the cycle after
  the write-back from that search (cycle 4). If the cursor leaves the word for
  any other place (the holder's range differs), the follower searches again from
  it. It also searches again if a read in the cycle before has a write-back due
  in the bank in the cycle it would write; the word is then released.
* The engine that searches again takes the cursor as last written, and a
  follower counts its holder's result cursor as the cursor it read, so it moves
  the cursor only if no other value is written in between. A request also takes
  a cursor write of its own cycle.

With the queues of a word all pending, the engines take its bits one a cycle, one
after another, and with one pending bit a word they take the words one after
another, one every four cycles (a lone tenant gets one grant a cycle from four
slices). So no queue of a tenant is granted twice while another of its pending
queues waits in the slice, give or take the scans in flight.

Banks and the set buffer
------------------------

A bank makes one macro access a cycle, in this order: the clear after reset or BIST,
an engine write-back or a set write, an engine read (lowest engine first), and a
read for a buffered set. Every write happens two cycles after its read, and reads
take one cycle each, so two writes never meet.

Sets wait in a buffer of four entries, one per row. A set merges into the entry of
its row or takes a free entry, and it is accepted only while an entry is free. The
word's summary bit is set in the same cycle, because from then on every read of the
row sees the set. An entry leaves the buffer in one of three ways:

* An engine read forwards it into the engine's data, and the engine's write-back
  carries it. A set that arrives after the read is merged into that write-back.
* A set read and the set write two cycles later, which merges the entry as it is
  then. Set reads skip rows that an engine has reserved.
* An engine write-back of its row, which merges it.

A write-back whose merged data is zero clears the summary bit. That clear and the
release of the reservation land one cycle after the write, while the word is still
reserved. A set to the word in the write-back cycle cancels the clear, and a set in
the following cycle wins over it.

Snoops and pend events
----------------------

A snoop enters an eight-entry queue, one entry per credit of the top. The queue head
reads its watch row when the watch macro is free, and ``snp_credit`` is pulsed as
the entry leaves. In the next cycle the watch bit is checked. An unwatched snoop
pulses ``snp_dropped``, and a watched one enters a four-entry set queue for its bank.
Snoop sets go to the banks ahead of resync sets.

Every set taken from the snoop path sends a pend event with its tenant, also when
the queue was already pending. The event leaves one cycle after the set's summary
bit is visible. A result takes the other pending words of its range from a summary
snapshot made one cycle before the result register is loaded. So a set that the
snapshot misses sends its pend event in the same cycle as the result or later. The
engine's own word counts by its written-back data instead of its summary bit.

A queue counts as taken at the scan's bank read, not at the grant. A snoop for the
same queue that arrives after that read sets the bit again, and the queue is
granted a second time.

Configuration, clear, resync and BIST
-------------------------------------

After reset, and again after BIST, the slice writes zero to all 256 watch rows and
to the 128 rows of each bank, clears the summary, the reserved mask and the set
buffers, and writes every cursor to zero. This takes 256 cycles, and then
``cfg_init_done`` rises.

=================== ===================================================================
Signal              Use
=================== ===================================================================
``cfg_valid``       One-cycle pulse. The next access must wait for ``cfg_done``.
``cfg_done``        One-cycle pulse, five cycles after ``cfg_valid`` for a read and
                    seven for a write when nothing else holds the watch macro and
                    the write raises no bit. A write that raises bits answers once
                    their set has entered the bank.
``cfg_rdata``       For a read, the addressed word. For a write, its previous value.
``cfg_resync``      One-cycle pulse. It is taken when no access is in progress.
``cfg_resync_done`` One-cycle pulse once every nonzero half row has entered a set
                    buffer.
``bist_start``      One-cycle pulse. It is held until the slice is initialized and
                    idle, and then starts all five controllers at once.
``bist_done``       Level per macro, bit 0 the watch bitmap, bits 1 to 4 banks 0 to 3.
``bist_fail``       Same order. Both are cleared at the next start.
``cfg_init_done``   Low during the clear and during BIST.
=================== ===================================================================

A watch access reads the 128-bit row, replaces one 32-bit word and writes the row
back. Snoop checks wait while it runs. The bits that a write raises from 0 to 1 go
to their bank as one set, the way resync's copy does, and this set goes ahead of
snoop sets so that a stream of snoops cannot hold the access. Resync reads one watch row every three
cycles and hands its two 64-bit halves to their banks as sets, with no pend events.
Snoop checks wait during resync.

The five BIST controllers run on one gated clock. Its enable is the start, the BIST
mode and reset, and ``test_mode`` forces it on. Each controller's ``active`` flop
drives the select of its macro wrapper.

``scan_out`` is tied low and ``scan_in`` and ``scan_en`` are not used in the RTL.
The chains are stitched later in the flow.

Checks
------

These assertions are always on in simulation. Synthesis ignores them.

============================== ====================== ================================
Assertion                      Module                 Checks
============================== ====================== ================================
``word_checks``                ``dvu_slice``          No two engines hold the same word
                                                      (design review finding DR-3).
``summary_matches_word``       ``dvu_bank``           At the data cycle of every read,
                                                      the summary bit equals "word
                                                      nonzero", counting buffered sets
                                                      (DR-4).
``scan_finds_pending_word``    ``dvu_scan_engine``    No result has ``found`` and
                                                      ``more`` clear while its search
                                                      saw a nonempty word in the
                                                      range (DR-1).
``reserved_word_holds_queue``  ``dvu_scan_engine``    A reserved word read by its
                                                      engine is never empty.
``request_finds_engine``       ``dvu_slice``          A request always finds an idle
                                                      engine.
``engine_starts_idle``         ``dvu_scan_engine``    An engine starts only when idle.
``follower_on_leader_word``    ``dvu_scan_engine``    A following engine's holder, while
                                                      it claims a word, claims the
                                                      follower's word.
``busy_words_are_reserved``    ``dvu_scan_engine``    At the selection of a word, the
                                                      word is reserved exactly when
                                                      another engine holds it or
                                                      releases it.
``one_write_back``             ``dvu_bank``           At most one engine writes back
                                                      to a bank in a cycle.
``write_backs_apart``          ``dvu_bank``           Engine, set and clear writes never
                                                      meet.
``merge_after_set_write``      ``dvu_bank``           An engine write-back never merges
                                                      an entry with a set write in flight.
``one_entry_per_row``          ``dvu_bank``           A row has at most one buffer entry.
``access_one_at_a_time``       ``dvu_slice_cfg``      A watch access arrives only after
                                                      the last one is done.
``watch_port_free``            ``dvu_slice_cfg``      A snoop check never takes the watch
                                                      macro from another user.
``fifo_no_overflow``           ``dvu_fifo``           No push into a full queue.
============================== ====================== ================================

``word_checks`` is the name of the generate block that holds the assertion, which
carries no label of its own because Yosys's Verilog reader refuses labels that
repeat in a generate loop.

Special cases
-------------

A tenant whose first group is above its last group has an empty range. Its scans
return with ``res_found`` and ``res_more`` clear.

A queue in a tenant's group but outside its range stays pending and is never
granted, as the interface specification states. Its word keeps its summary bit set.
