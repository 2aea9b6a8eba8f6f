Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it step by step and reported only faults they could show. Each finding below
was checked against the plan, and the specification carries the fix. The last
column names the bench run or flow run that covers it.

========  ================================================  ========  ==================================================  ==================================
finding   failing case                                      severity  fix                                                 covered by
========  ================================================  ========  ==================================================  ==================================
R1        16 scalars, rows 8 to 11 due at the macros in     critical  the read request is registered twice and the        bench run ``conflict``; the
          cycles 6 to 9, reads of half A in cycles 6, 7               macros read from the second register, so the read   write-pipeline Murphi model
          and 8. The stall must be registered by cycle 7,             latency is 4 and the conflict term comes from the
          when the read exists only on the pins, so row 10            first register; D drains during a stall
          is lost, or the design deadlocks if the stall
          also freezes the drain
R2        one descriptor read into a two-beat buffer with   critical  a four-beat buffer with a registered credit count,  bench run ``workload``
          ``rast_ready`` kept out of the read decision                modelled at about 375 per 1,000 cycles              (``FIGURE prims_per_kcycle``)
          issues one descriptor in 4.67 cycles with ready
          low on a quarter of cycles, 215 per 1,000 cycles
R3        row of half A due in cycle 6, half A read in      critical  the last subtract stage is the ring write           bench run ``conflict``, latency
          cycles 6 and 7. The row is deferred twice and               register, so rows reach the macros at E5; a cycle   check on every row
          lands in cycle 8 with no stall                              in which a row waits behind a second read is a
                                                                      counted conflict cycle, excluded from the bound
R4        a read in cycle t defers an A row, A is read      major     D also takes a row whose half is busy with D's own  bench run ``workload``; the
          again in t+1, and D drains to A in t+2, blocking            drain; modelled loss 0.24%                          write-pipeline Murphi model
          the next A row. Loss 1.8% of cycles against
          the 2% of result (a)
R5        count 16, ``rst_reg_n`` pulsed in mid-traffic,   critical  every register in the core domain, one copy,        bench run ``reg_reset``
          a core copy of the count returns to 4 and the               behind a four-phase handshake; a register-port
          next primitive takes one row for four beats                 reset touches only the handshake; the count
                                                                      changes only between draws
R6        release level 512 leaves the block hung with      critical  the free-row test always asks for four rows, and    bench run ``watermarks``; the
          20 rows frozen; assert level 0 lets a primitive             the levels are clamped to assert with at least 4    ring Murphi model
          overwrite the head's rows                                   rows free and release with at most 448
R7        ``rst_core_n`` falls 300 ps before an edge and   critical  every core ready and valid output is gated by the   bench run ``core_reset``
          the synchronously reset port registers still               reset synchronizer's asynchronously asserted
          read 1 there, so a transfer is taken and lost               output
R8        254 launches bring a count to 255 and the next    major     ``launch_ready`` (a register) is low while any      bench run ``launch_limit``
          launch is dropped, retiring a live primitive                count is 254 or more
R9        ring control (about 1,500 um2) at 74% density in  major     12 um channels and a full-height ring-control       floorplan at the frozen outline,
          the gap between the queue pair and the d1 pair              column of about 20 um; setup and depth over the     placement density by region
                                                                      queue pair
R10       7,700 um2 included tree and repair cells that     minor     core sized from the synthesized area over 0.54      floorplan check of starting
          do not exist at floorplan, so the start is 52%                                                                  utilization
R11       259 rasterizer pins need 12.4 um of M5, more      minor     rasterizer pins over about 80 um under the queue    pin placement check, global route
          than a 12 um channel; the same for each pair's              pair, each pair's read data under the whole pair    with no overflow at the pins
          read data
R12       a macro clocked 60 ps early shortens the paths    minor     plan text corrected; the input paths pay out of     clock tree report of macro clock
          into it, not its read paths                                 about 800 ps of slack                               arrival
========  ================================================  ========  ==================================================  ==================================

Cases that were worked through with no fault: one 4-scalar primitive end to
end, back-to-back 16-scalar primitives, culled primitives held to the queue
head, ring wrap, tag reuse with launch and release on one tag in a cycle, the
queue-full and ring-full deadlock arguments, edge and determinant widths, six
products on two multipliers in the four-cycle interval, the 512-bit
descriptor, port budgets, the pass-through on M6, counter reads during a core
reset, handshakes with one side reset mid-handshake, entering and leaving scan
shift, and 16 chains at 100 MHz.
