Design review
=============

The plan of ``frs`` was checked before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. The table records the findings from reading the plan. Each one
was fixed in the plan, or is stated as a limit, and each is covered by the
named bench run, Murphi model, flow report or CI check. Items N1 to N3 were
noted and needed no change. Items D1 to D3 are cases that still held for the
plan after the first fixes, and their fixes are now part of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One flow sent back to back fills a four-entry bank queue, and the six
       descriptors already in the front end then arrive with no room. Their
       reorder slots never complete and the slice hangs. Uniform traffic also
       overflowed four-entry queues.
     - high
     - Ingress, hash and dispatch stall together on one registered hold. Flow
       queues have eight entries and dedup queues ten.
     - bench run ``same_flow``, the overflow assertion in every run,
       ``model/flow_bank.m``
   * - R2
     - A scan write that waits for a free slot overwrites a later lookup's
       write to the same row, so a newly inserted flow is lost.
     - high
     - A scan uses the same fixed write slot as a lookup, and its write is
       dropped when a lookup read wants that slot.
     - bench run ``same_flow``, ``model/flow_bank.m``
   * - R3
     - The head is released two edges before its decision reaches the output.
       If ``dec_ready`` falls one edge after a release, that decision is lost.
     - high
     - An output buffer behind the copy-map read (three entries behind the
       decision register in the design). A release needs room for every
       decision already released.
     - bench run ``backpressure``
   * - R4
     - Four bank units of about 1,800 registers do not fit a 22 um channel. The
       flops alone fill 70% of it, and 512 data nets of each bank cross it.
     - high
     - Channels sized from their content at no more than 60% density, about
       38 um. Ordinary strap pitch over the channels.
     - channel density and global-route overflow per layer in the first
       placement report, ``tests/check_floorplan.tcl``
   * - R5
     - The orientation rule turned the east field's banks away from their
       channel, towards the pass-through column and the spine.
     - medium
     - In each field the west column is MY and the east column R0, so every
       bank's pins face its channel.
     - ``tests/check_floorplan.tcl``
   * - R6
     - A bump array that starts at (25 um, 25 um) on a 330 by 220 um outline
       leaves strips up to 55 um wide without a bump. A sheet-resistance
       estimate gave 3.3% drop at 1 W/mm2 against 2.4%.
     - high
     - The array is centred, with its outer rows and columns within 25 um of
       every edge.
     - static IR on the first placed grid (run records), signoff's drop check on the
       routed grid
   * - R7
     - The clear after a core reset erases a copy-map write that the ring
       served just after the reset. Every decision then has mask 0.
     - medium
     - Ring requests are refused until the clear is done. ``desc_ready`` stays
       low until software sets ``enable``.
     - bench run ``core_reset``
   * - R8
     - A core reset of this slice cut the neighbours' pass-through traffic,
       because the valid stages were cleared on a bus without ready.
     - medium
     - The pass-through has no reset and ignores both resets.
     - bench run ``core_reset``
   * - R9
     - A new flow into a row with an expired way got a different flag depending
       on whether the scan had passed, so decisions could not be predicted.
     - medium
     - The scan marks an expired way aged and keeps it, and a lookup treats
       aged like expired. ``AGED_OUT`` is declared not exact in time.
     - bench run ``ageing``
   * - R10
     - Dedup entries were never aged, so the 16-bit time could wrap and make a
       stale entry a false duplicate. One prescaler served both time bases.
     - medium
     - Separate flow and dedup prescalers. The dedup scan invalidates entries
       older than the window.
     - bench run ``dedup``
   * - R11
     - Latency of 13 cycles was counted to the decision register, which is 14
       handshake to handshake, with no margin.
     - medium
     - Latency is defined handshake to handshake, and the copy-map address is
       loaded directly when the arriving result is the head, giving 13.
     - bench run ``latency``
   * - R12
     - The pass-through was routed over the macros on M5 to M7, but M5 and M7
       are vertical and M4 is blocked there.
     - low
     - The pass-through crosses the macro fields on M6, with M6 straps spaced
       to leave tracks.
     - layer use of the ``pt_`` nets in the first routed flow report
   * - N1
     - At one new signature per cycle a dedup entry lives about 1,024 cycles,
       so a later repeat is missed whatever window is programmed.
     - noted
     - The filter size is fixed by the specification. The limit is stated.
     - bench run ``dedup`` (catch rate against repeat delay)
   * - N2
     - The scan must visit every row well within the wrap of the 12-bit flow
       time.
     - noted
     - The schedule and the bounds on ``FLOW_TIMEOUT`` and ``DEDUP_WINDOW`` are
       stated in the specification.
     - bench run ``ageing``
   * - N3
     - A handshake data register that is reset while the other side still
       reads it can change the value read.
     - noted
     - Left to the handshake design, which holds data stable until the
       acknowledge is seen.
     - ``model/ring_handshake.m``, bench runs ``core_reset`` and ``ring_reset``
   * - D1
     - The ageing scan can mark aged an entry that an accepted descriptor, not
       yet looked up, must still hit. A full reorder buffer that froze the
       front end made that wait unbounded.
     - medium
     - A full reorder buffer lowers ``desc_ready`` only, so the wait from
       acceptance to lookup stays under 256 cycles. A scan marks an entry only
       when its age exceeds the timeout by 256 ticks.
     - bench run ``ageing``, ``model/flow_bank.m``
   * - D2
     - A bank kept busy never gets an idle cycle for its scan, so expired
       entries become live again when the 12-bit time wraps.
     - high
     - A scan behind its schedule (a quarter of the time wrap) goes ahead of
       queued lookups and reserves its write slot. A row that needs a write
       counts as visited only when the write completes.
     - bench run ``ageing`` (a bank kept busy for more than a wrap of the flow
       time); the bank model leaves the schedule out
   * - D3
     - A ring write served again after a core reset can set ``enable`` while
       the copy-map is still empty.
     - medium
     - A core reset withdraws a waiting request with an error response. After
       its clear the core serves nothing until it has seen the request low.
     - bench run ``core_reset``, ``model/ring_handshake.m``

The derivations behind R4, R6 and the margins of D1 and D2 are given in
the design specification.

Spare cells and the first metal-only change
-------------------------------------------

The plan for release 1.2 (spare cells) and release 1.3 (a closed TCP flow
frees its way, made in metal only) was checked in the same way against the
released specification and the flow bank's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A rule worded on "a way whose next TCP state is 4" ages ways that the
       lookup neither hits nor inserts. A new flow with RST that is not
       tracked in a row of two live TCP flows would age both, and the same
       wording ages the live way beside a closing hit and lets a scan close
       ways.
     - high
     - The rule applies only to the way that the lookup hits or inserts.
       Not-tracked lookups and scans write as before.
     - release 1.3's bench cases (an untracked RST flow into a full row, a
       closing hit beside an expired way); not yet written: a closing hit
       beside a live way and a scan over a row whose rule field holds RST
   * - E2
     - A new bench case fails the released level in the same checkout, so CI
       and release 1.3's ``make signoff`` would fail release 1.2.
     - high
     - The RTL, model and bench changes are a patch in ``eco/`` applied to a
       copy, with their own design file and sign-off configuration.
     - CI ran the function checks of both configurations up to commit
       fe548a9. Release 1.3 then took the change into the released RTL, model
       and bench with a new layout, so one configuration remains.
   * - E3
     - Nothing ties a rebuilt release 1.2 database to the one handed off. A
       part resumed on another machine, thread count or tool build can place
       a cell differently while ``frozen`` still passes.
     - high
     - Release 1.2 commits a digest of every instance's master, origin and
       orientation and of the fill. Thread counts are in the stages' content
       stamps, and each part of a release build records its host, threads and
       tool versions.
     - ``flow/digest.py``, which fails on a database with one cell moved
       (CI); at fe548a9, ``make eco1-change`` checked release 1.2's final
       database against the committed digest before it mapped the change
   * - E4
     - The equivalence proof fails late if the cone carried in the layout is
       shorter than the patch's terms, and ``equiv`` needs a synthesized
       patched netlist that the build did not make.
     - high
     - The patch is written in the cone's terms and the patched copy is
       synthesized. ``equiv``, ``rtl`` and ``frozen`` run with ``--only`` on a
       working database before the release build.
     - release 1.3's record: ``equiv``, ``rtl`` and ``frozen`` with
       ``--only`` on the change mapped on this release's placed database
       (equiv first failed on 17 forward-decision registers, which showed that
       synthesis forms the merged valid bit twice; the mapper now splices every
       gate that forms it), and CI's ``equiv`` on the mapping of its own
       placement, up to fe548a9. The metal-only change was not routed, since
       release 1.3 lays the change out in its base layers.
   * - E5
     - The closing cone is larger than the one-gate change that the spare
       reach was derived for, and it sits in the read-modify-write loop,
       whose merged valid bits feed the next access's forward decision.
     - high
     - The slack through every bank's merged valid and state bits was
       measured, the cone written on register outputs so that one gate enters
       each existing path, and a group of cells for it placed beside each
       way's merge logic.
     - the specification's spare-cell section, ``make merge-slack`` and the
       spare check on the final database
