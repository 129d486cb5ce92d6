release-1.3: the closing-flow change in metal only
==================================================

Release 1.3 frees the way of a closed TCP flow (interface specification,
"Closing flows"). The RTL, model and bench changes are patches in ``eco/``
that ``make eco1`` applies to copies, so that the released sources still build
and test release 1.2 (``runs/closing-bench.rst`` has the bench). The layout
change is made in metal on release 1.2's final database, on the compare-stage
spare groups that release 1.2 placed for it. This record is not finished: the
release verdict has not been taken.

How the change is mapped
------------------------

``make eco1-change`` runs four steps on release 1.2's final database:

1. ``flow/digest.py --check runs/release-1.2.digest``: the database is the
   one release 1.2 was built to (every instance's master, origin and
   orientation, and the fill).
2. ``eco/closing_map.py`` finds the change's inputs by their function.
   Every register, macro output and input port gets random values on 512
   patterns and the cells are evaluated from their Liberty functions
   (``eco/netsim.py``). A net whose values equal those of an RTL signal,
   written from the registers (the decision multiplexer's outputs, the
   compare register's flags and new-flow state, the way's stored state
   through the forwarding multiplexer), or their complement, carries that
   signal. Among the nets of a signal the one nearest the way's group, with
   15 um added for each buffer it lies behind, is taken. The mapper then
   writes a plan of pin connections, for each way:

   .. code-block:: text

      st3       = NOR3(s0_n, s1_n, s2)                  way state is 3
      flag      = AO21(rule10, st3, rule11)             RST, or FIN in state 3
                  (NAND2(NAND2(rule10, st3), rule11_n) where rule11 exists
                   only negated)
      hit_n     = NAND3(update, tcp, flag)              closing hit, negated
      hit       = INV(hit_n)
      new4      = NOR3(n0, n1, n2_n)                    new-flow state is 4
      closing   = AO21(insert, new4, hit)
      closing_n = AOI21(insert, new4, hit)
      every gate that forms the merged valid bit:  AND2(gate, closing_n), or
                                                   OR2(gate, closing) where it is negated
      each merged state bit:                       OR2(bit, closing)
      aged_count's expired pins:                   AND2(expired_n, hit_n)

   A signal that exists only in the other polarity takes an inverter, from
   the way's group or from the nearest general group within 30 um; an AND2
   or OR2 that the group has run out of becomes a NAND2 or NOR2 and an
   inverter. The merged state bits are spliced at the net that drives the
   bit's forward-hold register, followed up through buffers and inverters,
   after checking that every net of the bit's function lies behind it. The
   merged valid bit needed more: synthesis forms ``insert || live`` in the
   merged net and, in some banks, a second time inside a gate of the forward
   decision (the live or expired bit of the forwarded row, as the and-term
   ``!insert & !live`` of an AOI). The mapper therefore splices every gate
   that takes both an insert net and a live net, after checking by its
   Liberty function that it reads them only as ``insert || live`` and is 0
   (or 1) for an invalid way. ``aged_count`` takes the new term on the pins
   of the expired nets whose fan-out reaches only its two registers.
3. ``eco/closing_eco.tcl`` makes the plan's connections (``eco/plan.tcl``),
   destroys the wires of every net whose pins changed and routes them again
   with the flow's global-route settings and detailed-route arguments, on
   the signal layers. It fails on a fault left by the router, on a changed
   net without a route and on any change in the number of cells.
4. ``eco/check_mapping.py`` compares the connections with the start: new nets
   are driven by spares, no other cell drives another net than before, a
   moved pin of another cell is on a net that a used spare drives, each used
   spare has every input off its tie net and on a driven net and a loaded
   output, and every unused spare is still tied and open. CI's bad case puts
   one used input back on its tie (``tests/cases/spoil_mapping.tcl``).

``make eco1-final`` runs the flow's finishing steps and GDS on the changed
database in a work folder of its own, ``make eco1-timing`` reports the slack
through every used spare (setup at SS, hold at FF) on the changed layout's
extraction, and ``make signoff-eco1`` judges the change as ``make signoff``
judges release 1.2.

Trial on the placed database
----------------------------

The spares are in the layout from placement on, so the mapping was tried on
the release build's placed database before routing ended (the change
applied by ``eco/apply_plan.tcl``, not routed). It is the same trial that CI
repeats on its own placement.

.. list-table::
   :header-rows: 1

   * - Placed database
     - Spares used
     - signoff, one check a run (``--only``, own ``--out``)
   * - b45b80d's build, tie nets renamed in a copy (see below)
     - 174, then 182 with the forward decision's gates
     - equiv FAIL with 174: 17 of 23,540 registers, all forward-decision
       registers of banks 0, 2, 3, 4 and 5; equiv PASS with 182; rtl PASS;
       frozen PASS (against the unmapped placement: 0 cells added, removed,
       resized or moved)
   * - f91c9eb's build (this release's placement)
     - 182
     - equiv PASS (44 s); rtl PASS (96 s); frozen PASS (53 s, against the
       unmapped placement, layers M8, M9 and V8 kept)

The first equiv failure is what led the mapper to splice every gate that
forms the merged valid bit: the 17 registers were exactly those behind the
AOIs that form it a second time. equiv also could not read b45b80d's
placement at first, since each spare group's tie net had the name of its tie
cell (Yosys: "Cannot add cell spare_dedup_bank0_01_tie because a signal with
the same name was already created"). That is fixed in f91c9eb (the net is
``NAME_lo``), the floorplan check now fails on a net named like a cell, and
release 1.2 is built again from placement on.

On release 1.2's final database
-------------------------------

Not run yet: the change on the routed layout, ``make eco1-timing``, and
signoff's equiv, rtl and frozen on it.
