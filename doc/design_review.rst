Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it step by step and reported only faults they could show. Each finding below
was checked against the plan, and the specification carries the fix. The last
column names the bench run or flow run that covers it.

========  ==================================================  ========  ==================================================  ====================================
finding   failing case                                        severity  fix                                                 covered by
========  ==================================================  ========  ==================================================  ====================================
R1        16 scalars, rows 8 to 11 due at the macros in       critical  the read request is registered twice and the        bench run ``read_conflict``; the
          cycles 6 to 9, reads of half A in cycles 6, 7 and             macros read from the second register, so the read   write-pipeline Murphi model
          8. The stall must be registered by cycle 7, when              latency is 4 and the conflict term comes from the
          the read exists only on the pins, so row 10 is                first register; D drains during a stall
          lost, or the design deadlocks if the stall also
          freezes the drain
R2        one descriptor read into a two-beat buffer with     critical  a four-beat buffer with a registered credit count,  bench run ``workload`` (``FIGURE
          ``rast_ready`` kept out of the read decision                  modelled at about 375 per 1,000 cycles              prims_per_kcycle``)
          issues one descriptor in 4.67 cycles with ready
          low on a quarter of cycles, 215 per 1,000 cycles
R3        row of half A due in cycle 6, half A read in        critical  the last subtract stage is the ring write           bench run ``row_deadline`` and the
          cycles 6 and 7. The row is deferred twice and                 register, so rows reach the macros at E5; a cycle   latency check on every row
          lands in cycle 8 with no stall                                in which a row waits behind a second read is a
                                                                        counted conflict cycle, excluded from the bound
R4        a read in cycle t defers an A row, A is read again  major     D also takes a row whose half is busy with D's own  bench run ``workload``; the write-
          in t+1, and D drains to A in t+2, blocking the                drain; modelled loss 0.24%                          pipeline Murphi model
          next A row. Loss 1.8% of cycles against the 2% of
          result (a)
R5        count 16, ``rst_reg_n`` pulsed in mid-traffic,      critical  every register in the core domain, one copy,        bench run ``reg_reset``
          a core copy of the count returns to 4 and the next            behind a four-phase handshake; a register-port
          primitive takes one row for four beats                        reset touches only the handshake; the count
                                                                        changes only between draws
R6        release level 512 leaves the block hung with 20     critical  the free-row test always asks for four rows, and    bench run ``watermarks``; the ring
          rows frozen; assert level 0 lets a primitive                  the levels are clamped to assert with at least 4    Murphi model
          overwrite the head's rows                                     rows free and release with at most 448
R7        ``rst_core_n`` falls 300 ps before an edge and      critical  every core ready and valid output is gated by the   bench run ``core_reset``
          the synchronously reset port registers still read             reset synchronizer's asynchronously asserted
          1 there, so a transfer is taken and lost                      output
R8        254 launches bring a count to 255 and the next      major     ``launch_ready``, a register, is low while any      bench run ``launch_hold``; slot
          launch is dropped, retiring a live primitive                  count is 252 or more, since a launch applies two    Murphi model
                                                                        edges after its transfer; a count peaks at 255
R9        ring control (about 1,500 um2) at 74% density in    major     12 um channels and a full-height ring-control       floorplan at the frozen outline,
          the gap between the queue pair and the d1 pair                column of about 20 um; setup and depth over the     placement density by region
                                                                        queue pair
R10       7,700 um2 included tree and repair cells that do    minor     core sized from the synthesized area over 0.54      floorplan check of starting
          not exist at floorplan, so the start is 52%                                                                       utilization
R11       259 rasterizer pins need 12.4 um of M5, more than   minor     rasterizer pins over about 80 um under the queue    pin placement check, global route
          a 12 um channel; the same for each pair's read                pair, each pair's read data under the whole pair    with no overflow at the pins
          data
R12       a macro clocked 60 ps early shortens the paths      minor     plan text corrected; the input paths pay out of     clock tree report of macro clock
          into it, not its read paths                                   about 800 ps of slack                               arrival
========  ==================================================  ========  ==================================================  ====================================

The specification adds to the plan in a few places: the depth plane's
reference point at the box corner, an interpolated reciprocal seed, the
descriptor layout, the rules for colliding requests and the reset timing. Those
additions were reviewed in the same way before the RTL was complete, with
findings R13 to R21, each now fixed in the specification. R22 is the lane
count that the trial synthesis decided, which departs from the plan's rule.

========  ==================================================  ========  ==================================================  ====================================
finding   failing case                                        severity  fix                                                 covered by
========  ==================================================  ========  ==================================================  ====================================
R13       count 4, row r of P_k in half A deferred into D     major     the completion count is the run of primitives       descriptor check in every bench run
          while half A is read at every edge; W writes row              complete in acceptance order, so P_k+1 waits for    (a descriptor waits for its rows)
          r+1 of P_k+1 into half B, and a plain count of                D's drain                                           and run ``mixed``; ring unit test
          complete primitives lets the queue issue P_k with
          a row still in D
R14       tag T, not the head, at count 1: a release takes    minor     order of evaluation stated: launch first, release   ring unit test (launch and release
          it to 0 and then a launch and a release arrive                tested against the count that includes it, retire   on one tag at every edge); slot
          together; the table gave three outcomes                       precedence over both                                Murphi model
R15       the seed's worst case f = 0x100FF gives a relative  minor     figure corrected; r stays within one unit in the    model tests of the seed over its
          error of 2^-13.41, not the stated 2^-13.6                     last place                                          table
R16       a read of STATUS after a core reset and 20 idle     minor     reset value given as 0x11 with a note on an access  bench run ``registers``
          cycles returns 0x11, against the stated reset                 performed at Q3
          value 0x01
R17       an idle block after Q3 holds ``prim_ready`` high    minor     the rule is one acceptance in four cycles, and the  bench runs ``core_reset`` and
          for 8 cycles, against 'high at most once in four              list of low causes is the definition                ``registers``
          cycles'
R18       a write performed by the core just before           minor     outcome stated; software rewrites the               bench run ``core_reset``
          ``rst_core_n`` can be acknowledged with its effect            configuration after every core reset
          cleared, or performed twice
R19       ``rst_core_n`` reaches the gated ready and valid    minor     path stated and bounded in the constraints as an    sign-off ``constrained`` and
          outputs through the synchronizer's asynchronous               asynchronous path                                   ``exceptions`` checks
          clear, a path from an input to an output
R20       a clockwise triangle (det = -65536) has every edge  minor     descriptor bit 493 flags det < 0 and the inside     model tests; bench descriptor
          function negative inside, and the descriptor did              rule is stated                                      compare
          not say so
R21       the 96 bits of 1/w drive nothing, so 'every input   minor     the bits are stated as unused, with no register     structure check, with the inputs
          lands in a register' was false                                and no timing                                       listed as unread
R22       trial synthesis: 91,861 cells at four lanes and     major     keep four lanes; the rule assumed that both counts  bench run ``workload`` (``FIGURE
          85,461 at two; the plan's rule picks two lanes,               meet the throughput                                 prims_per_kcycle``); trial synthesis
          which give 125 primitives per 1,000 cycles at 16                                                                  record
          scalars against the specification's 245 and half
          the chip's 2 billion primitives per second
========  ==================================================  ========  ==================================================  ====================================

Two cases from a second reading of the plan and the change of the issue timing
are findings R23 to R25. The second reading also raised the choice of the lane
count by cell count, which R22 already settles at four lanes.

========  ==================================================  ========  ==================================================  ====================================
finding   failing case                                        severity  fix                                                 covered by
========  ==================================================  ========  ==================================================  ====================================
R23       tag T at 253 with a launch offered at every edge.   major     none needed: ``launch_ready`` falls at the edge     bench run ``launch_hold`` (254
          If launch_ready fell only at 255, the three                   after a count reaches 252, so at most three         launches on one tag, then bursts of
          launches in flight would take the count past 255,             launches apply after it and the count peaks at 255  releases with a launch at every
          wrap it and retire the tag with warps still                                                                       edge; the count must settle at 255
          running                                                                                                           and the tag must not retire)
R24       ``RING_ASSERT`` 508 and ``RING_RELEASE`` 448, or 4  minor     the assert level is clamped to 4 to 447 and the     bench run ``watermarks`` (crossed
          and 0, written in either order. The clamps gave               release level to assert + 1 to 448, so the rule     pairs in both orders, each filled
          equal levels (448 and 448, 4 and 4), so ring-full             holds for any values                                and drained); register unit test
          had no hysteresis and the levels broke 4 <= assert                                                                checks the rule at every cycle;
          < release <= 448. No hang or overwrite was found                                                                  model test ``test_ring_levels``
R25       after placement the worst register-to-register      minor     issue and drop are registered in the queue, so a    queue unit test (issue two edges
          path ran from the queue macro's read data through             tag is issued one edge later, at the first edge at  after the read); bench runs
          the issue tag decode into the ring's 256 tag slots            which its first beat can leave; the count timing    ``launch_hold`` and ``workload``
                                                                        and the level of 252 are unchanged
========  ==================================================  ========  ==================================================  ====================================

Cases that were worked through with no fault: one 4-scalar primitive end to
end, back-to-back 16-scalar primitives, culled primitives held to the queue
head, ring wrap, tag reuse with launch and release on one tag in a cycle, the
queue-full and ring-full deadlock arguments, edge and determinant widths, six
products on two multipliers in the four-cycle interval, the 512-bit
descriptor, port budgets, the pass-through on M6, counter reads during a core
reset, handshakes with one side reset mid-handshake, entering and leaving scan
shift, and 16 chains at 100 MHz.

Review of run r06
-----------------

A review of run r06's record, layout picture, worst paths and router log, the
flow scripts and the specification raised the points below. Each row names
the run or test that covers the fix, or says what is still open.

========  ==================================================  ==================================================  ====================================
point     failing case                                        fix                                                 covered by
========  ==================================================  ==================================================  ====================================
P1        ``make signoff`` from a clean checkout took 1 h 36  fill cells go in after detailed routing, so the     run r16 from a clean checkout on a
          min to global route, 2 h 10 min for one router      router works on about 90,000 instances instead of   new machine of the same kind: ``make
          round at 38 GB and 65 min of sign-off: more than a  250,000; detailed routing takes 12 threads          signoff`` in 2 h 30 min (detailed
          session                                             (``DRT_THREADS``); every tool call logs its wall    routing 61 min in six rounds,
                                                              time and peak memory (``logs/stages.txt``); the     sign-off 45 min at ten jobs beside
                                                              router rips up only nets at a violation after its   the own checks); run r15 on the
                                                              first round (``DRT_SCHEDULE=repair``); reports run  machine before took 5 h 55 min
                                                              beside the next stage, and the final report beside
                                                              sign-off; the ECO swaps threshold voltages before
                                                              it adds a buffer, and ``make signoff`` stops it
                                                              there (``SIGNOFF_ECO_ROUTE=0``), since its
                                                              incremental route takes over an hour even for six
                                                              cells
P2        one router round left 39,051 violations, 10,872 of  ``flow/drc_map.py`` maps the markers: most sit      run r07 (router count per round);
          them end-of-line keep-outs on M2                    away from stacks and macros, but 60% of the M3      run r16: no violation after six
                                                              shorts and most M6 spacing markers lie beside       rounds of the repair schedule
                                                              stacks, the M6 ones over the macros; the grid       (26,081, 303, 13, 2, 2, 0), router's
                                                              below cuts the rail stacks by a third               count; its sign-off: 0 rule
                                                                                                                  violations, 0 shorts, 0 of 119,549
                                                                                                                  nets open
P3        the grid dropped a stack at every rail under every  narrow M8 straps on their own rails, M9 straps of   ``make ir-estimate`` (specification,
          M9 strap, its M8 straps were cut at every stack of  2 um, rails tapped every 17.28 um, M8 over the      power grid); sign-off's ir check:
          the other net, and static drop read 12%             macros with bridges at their edges, and a stack     run r16 VDD 2.6093%, VSS 2.0834%
                                                              under every M9 strap on rails that end at a macro   (limit 3%), 9.0 mV at r15's
                                                              (counted from the stacks that leave the rail since  east-edge spot; r15: VDD 3.2086%
                                                              commit 1c39155); a whole-width rail gets a stack    there; r14: 3.442% in a ring-macro
                                                              under each M9 strap of its net beyond its           channel; r12t: 5.48%; r06: 11.98%
                                                              outermost stack (commit a8c5694), since each VDD
                                                              rail hung 13 um from its last stack to the east
                                                              edge; derived in the specification; the clock
                                                              ladders' steps stacked two rows apart and at most
                                                              two clock buffers on a stretch of rail; the feed
                                                              model's VSS column at x = 300 um
P4        the builder's tree hung ten east-edge leaves on     an own tree (specification, clock tree): an H-tree  run ct8 on r08's placement: port
          one 257 um net (134 ps of wire delay, 403 ps of     trunk with ladders and group buffers balanced on    registers within 36 ps of the mean
          slew); r06's sign-off put the east pass-through     port registers, local nets parted at macro edges    at every corner and 33 ps at global
          stage 121.7 ps after the mean, 307 of 3,520 port    and kept within 30 and 60 um, no horizontal clock   route (``make clock-report``); run
          registers over 50 ps, and clock slew at 223 ps at   run beside a macro, and SRAM clock pins 50 to 60    r16 sign-off: port registers within
          TT                                                  ps ahead at FF                                      32.5, 26.1 and 34.1 ps at SS, TT and
                                                                                                                  FF, clock slew 23.0 ps at TT; every
                                                                                                                  clocks item passes
P5        setup was met with no margin at global route, and   margins derived from r06's endpoint slack (30 ps    run r16 sign-off after the ECO:
          hold missed by 9.6 ps at FF after routing           and 15 ps at global route, 12 and 6 ps in the       setup +17.2 ps at SS, hold +1.2 ps
                                                              ECO); a scripted ECO stage (``make eco``) swaps     at FF in both modes, 0 pins over the
                                                              threshold voltages and repairs setup and hold on    slew or capacitance limit at any
                                                              the extracted routed design; the margins measured   corner; the ECO cleared -3.7 ps at
                                                              again on r12's clean route                          SS and -7.2 ps at FF
P6        setup -120.2 ps and slew up to 0.72 ns on           on r08's clean route ``pt_in`` still missed by      run r10 at global route: 1.027 m of
          ``pt_in`` inputs                                    40.4 ps: design repair after global placement had   wire against r09's 1.212 m, setup
                                                              buffered every input out to where the placer left   +22.6 ps against +7.6 ps; run r12s
                                                              stage 1, and moving the flops to the east strip     sign-off: setup met, 3 pins over
                                                              left each input 350 um west and back; the buffers   slew, none on ``pt_in``
                                                              between port buffer and flop now come out (commit
                                                              e5ebeaa)
P7        135 registers constant or copies of another bit     the RTL stores only the informative bits, and       ``signoff run --only rtl`` on the
          stood under ``[[retimed]]``                         ``[[retimed]]`` is empty                            new synthesis: all points proved
P8        the ring's 256 tag counts spread over the north     not moved; the specification (floorplan) says why,  run r16: launch and release ports
          band, far from the launch and release pins          with the launch, release and tag paths of run       +197.7 and +198.1 ps over 74.2 and
                                                              r16's final database and each net's routed length   29.6 um; the tag path +17.2 ps over
                                                              (``make report-tags``)                              550.5 um, the design's worst setup
                                                                                                                  path (``runs/r16-tag-paths.txt``);
                                                                                                                  no region planned
P9        run r06's sign-off ran without ``--record``, so     each run that decided something has its record in   records r07 to r16 and ct8; run r16
          ``runs/signoff.csv`` has no row for ``psu`` and     ``runs/`` (the tool's lines, cause, fix, figures    is ``make signoff
          the record check has nothing to compare with        before and after, stage times) and a line in the    SIGNOFF_ARGS=--record`` in one run
                                                              run index, and every README figure names its run    from a clean checkout, which wrote
                                                              and commit                                          ``runs/signoff.csv``, and its build
                                                                                                                  passed ``signoff run --release``
========  ==================================================  ==================================================  ====================================
