=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it. Each row is a fault shown by a
failing case, and the plan was changed as stated. DR-13 to DR-18 came from a second
review of the changed plan. DR-19 is the review of the release 1.2 change, worked by a
reviewer who had only the change request and its plan. The status column gives the state of the covering test or
run. Bench results are from the sign-off bench on the RTL of the commit that last
changed this table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 18 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
     - Status
   * - DR-1
     - high
     - The first floorplan stacked the front-end fences, a lane macro row, a
       common-mode row and an FFT row. That is 14 + 42 + 33.6 + 42 = 131.6 um before
       any channel, in a 123 um core, and the lane row did not fit its 61.75 um columns.
     - Two macro rows only, with bands of 14 + 10 + 42 + 15 + 42 = 123 um. The lower
       row has one column of about 56 um per lane, and the upper row, flush north,
       holds the store, the tables and the common-mode pair (100 um of macros).
     - floorplan run, floorplan check script
     - floorplan check passes on the placed database (runs/placement.rst)
   * - DR-2
     - high
     - The two sides of an elastic buffer left reset in no fixed order, so one side
       could move its pointer while the other was held. A core reset with rclk stopped
       left a stale write pointer, and when the clock came back the pointers were 17
       entries apart.
     - Reset request and acknowledge across each buffer, so both pointers restart
       equal in either release order. A lane with a stopped rclk stays stalled and
       reports fault RESET until the clock returns.
     - test=resets
     - test=resets passes on the RTL
   * - DR-3
     - high
     - Common mode built from lockstep pops fails for lanes inside the specification.
       At +300 and -300 ppm two lanes drift a word apart every 1,667 words, and
       spread-spectrum wander of about 33 words is twice the buffer depth. Lockstep
       pops and free pops also shared one read pointer.
     - Every lane pops freely. A common-mode sample is the mean of the members' latest
       TIE samples, taken when the reference lane produces a sample.
     - test=ppm
     - test=ppm passes on the RTL
   * - DR-4
     - high
     - A valid gap of 3 words at 0.5 % frequency offset moves the code by 164 steps,
       outside the unwrap range of 128, so the lane's TIE takes a permanent step of
       about one UI and stays misaligned in the common mode.
     - A saturating 4-bit gap count in each buffer word. The frequency ramp is removed
       for gap plus one words and the code is unwrapped around the predicted motion. A
       saturated gap restarts the origin and sets fault DISC.
     - test=gaps
     - test=gaps passes on the RTL
   * - DR-5
     - high
     - With rst_core_n low the AXI slave still accepted transfers and a pending read
       never returned. A clk_cfg reset dropped a transfer whose late response was then
       returned to the next read.
     - Ready outputs low while either side is in reset, SLVERR for accepted transfers,
       cancellation of the pending request on a clk_cfg reset and a sequence bit that
       discards late responses.
     - test=axi, test=resets
     - test=resets and test=axi pass on the RTL
   * - DR-6
     - medium
     - Synchronous resets taken straight from an asynchronously asserted synchronizer
       change in mid-cycle through an untimed tree, so a register can load a
       half-reset word.
     - A clocked stage after each reset synchronizer drives the domain's synchronous
       resets, and the reset tree is timed.
     - timing after the clock tree
     - reset tree timed on the extracted final database, where reset paths meet setup; the crossings check passes in the full sign-off run (runs/signoff_first.rst)
   * - DR-7
     - medium
     - With a one-bit block-floating-point shift, x = 16,000(1-j) and y = -x with the
       twiddle at 45 degrees give an output of -45,255j, which wraps in 16 bits. A
       radix-2 output can grow by 2 sqrt(2).
     - Two guard bits and a stage shift of 0, 1 or 2 from the largest value read, with
       the same rule at the load.
     - test=fullscale
     - test=fullscale passes on the RTL; model proof passes
   * - DR-8
     - medium
     - Lane budgets count from the rclk pin, so the clock insertion works against
       hold. At SS with 350 ps of insertion the capture clock arrives at
       1.05 x 350 + 8 = 375.5 ps against 300 ps of minimum input delay.
     - rclk insertion to the lane input flops of 250 ps or less at SS, and lane hold
       timed at SS and FF.
     - timing after the clock tree, insertion report
     - on the extracted final database, lane input flops at 152.1 ps or less at SS, and lane hold met at SS and FF in the full sign-off run (runs/signoff_first.rst)
   * - DR-9
     - high
     - The load read capture words j and 255-j, whose samples do not pair as the first
       stage needs, and the store has no write mask, so whole words would have needed
       about 4 kbit of staging.
     - Capture words read in groups j, j+128, 127-j and 255-j with four window words
       per group, and a 16-sample staging register that writes two whole words per
       cycle.
     - model access-map check, test=tones
     - test=tones passes on the RTL; model proof passes
   * - DR-10
     - medium
     - A clear took 128 cycles with acquisition stopped, so about 125 words per lane
       went unbinned on every read-and-clear.
     - A cleared flag per macro word, a one-cycle clear and an atomic read-and-clear.
     - test=rdclr
     - test=rdclr passes on the RTL
   * - DR-11
     - high
     - The instance ledger left out most hold buffers (2,116 macro inputs at about
       50 ps each, shift hold on about 9,000 scan flops). The count at two butterflies
       would pass 52,000, and the sizing rule could then pick one butterfly and miss the
       3,000-cycle target.
     - 8,000 instances for tree, hold and repair in the ledger, BUTTERFLIES at 2, and
       a wrong estimate corrected in the specification rather than traded against
       throughput.
     - instance counts after synthesis, placement and hold repair
     - ledger corrected from measured counts (runs/placement.rst)
   * - DR-12
     - medium
     - The plan assumed that buffer read data settle two rclk cycles before a word is
       released. A pointer change caught at once by the first synchronizer flop
       releases a word about 950 ps after its write.
     - The read data are bound at 500 ps like the Gray pointers, and the specification
       states the remaining margin.
     - Gray-bus report
     - on extracted parasitics of the final database, read data up to 303.0 ps, pointer bits up to 144.9 ps and spread up to 81.0 ps (runs/signoff_first.rst)
   * - DR-13
     - high
     - After a clear, every update writes the whole word. With forwarding matched by
       bin, a sample to bin 2k+1 one cycle behind a sample to bin 2k read the word
       before the first write and wrote back its old half, losing the first count.
     - Forwarding by word address with both halves carried.
     - test=rdclr, RTL assertions
     - test=rdclr passes on the RTL; model test passes
   * - DR-14
     - high
     - A clear during back-to-back samples to one bin let the next sample forward the
       pre-clear count, and the write of a pre-clear sample dropped the newly set
       flag, so the old contents came back.
     - At a clear the count and write registers are marked stale. Stale sources are
       not forwarded and a stale write keeps the flag.
     - test=rdclr
     - test=rdclr passes on the RTL; model test passes
   * - DR-15
     - medium
     - When lock and valid fall together, no word with lock = 0 is ever popped, so the
       lane stays a member and its frozen TIE enters every common-mode mean. A stopped
       rclk does the same.
     - A pop timeout of 32 core cycles sets fault TIMEOUT, removes the lane from the
       member set and makes its next locked word restart the origin.
     - test=lockloss
     - test=lockloss passes on the RTL
   * - DR-16
     - medium
     - A lane reset cleared the tag edge detector while the synchronized toggle stayed
       high, so the first word after the release was tagged and restarted the lane's
       origin without a strobe. A core reset clearing the toggle did the same to every
       lane.
     - During a lane reset and any reset handshake the detector's previous value
       follows the synchronized toggle and a pending tag is discarded.
     - test=resets, test=strobe
     - test=resets passes on the RTL
   * - DR-17
     - high
     - A lane reset cleared the write pointer while the core side still held its read
       pointer, so the read side saw the pointers differ and popped stale entries.
     - Both pointers freeze, each side clears only its own pointer once the partner has
       stopped, and neither moves until both restart equal.
     - test=resets
     - test=resets passes on the RTL
   * - DR-18
     - medium
     - Lanes pop their tagged words a word or more apart after a strobe. A common-mode
       sample taken in between averaged one lane measured from the new origin with
       another measured from the old one, a step as large as that lane's accumulated
       TIE.
     - A strobe episode suspends common-mode samples until every expected lane has
       popped its tagged word, timed out, been disabled or stalled.
     - test=strobe
     - test=strobe passes on the RTL; model test passes
   * - DR-19
     - medium
     - Release 1.2 (ALARM_MASK). Faults found in the plan:

       - A write of 0x002C with WSTRB = 0001 covers every stored bit, yet the request
         says 0x002C no longer gets SLVERR.
       - The changed-register list of the ECO was written by hand, so a register whose
         next state changes (a read mux bit, the unmapped flag) could be left out, and the
         plan named no equivalence check of the ECO's database.
       - Reset against load of the mask in the EXEC cycle of its write was not ordered.
       - A planned lane reset also sets DISC on its first locked word, and unmasking before
         FAULT is cleared raises the alarm, so the procedure was not safe as written.

       Cases worked without a fault: a mask write in the cycle a fault sets, a FAULT clear
       in the same cycle as a fault pulse, a clear and a mask write in succession (they
       cannot meet in one cycle), and a reset of either clock domain alone.
     - The WSTRB rule of every register holds at 0x002C (partial strobe: SLVERR, no
       change). Release 1.2 is laid out from its own RTL, so no hand-written list remains,
       and sign-off's equivalence compares the release's netlists with that RTL. The core
       reset is the first branch of the mask register. The interface document tells software to mask RESET and DISC for a
       planned reset and to clear FAULT before unmasking.
     - test=alarmmask, test=axi; sign-off equiv
     - test=alarmmask and test=axi pass on the RTL
