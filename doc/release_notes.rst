Croaker-SRLR release notes
==========================

Release 1.0
-----------

Release 1.0 hands the Croaker-SRLR hard macro (``srlr_top``, flat on ASAP7 at
1.06 GHz) to chip integration. It was built by run R14: ``make signoff
RELEASE=1`` in a clean clone of commit 89ab26c, which ran the flow to GDS,
the project's own checks, ``signoff run signoff/srlr.toml --record``, the
power report and ``signoff run signoff/srlr.toml --release``. The stages up
to detailed routing were kept from run R12, whose build folder R14 reused
because their inputs had not changed (see the run records "R12: the current
RTL routed, and the ECO stage stopped by the router", "R13: the ECO with
every signal net routed again" and "R14: the release run"). How the SoC connects and clocks the block is described in
"Croaker-SRLR integration notes".

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
@@SIGNOFF@@

Hand-off items
~~~~~~~~~~~~~~

Every view is built from R14's final database by the Makefile (``make
views``) and none is committed. The views are written to
``build/srlr/views/`` with a ``MANIFEST`` that names the database, its
SHA-256 and the commit, and the layout to ``build/srlr/final/``.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - notes
   * - layout
     - ``views/srlr_top.gds`` (``final/final.gds``)
     - the ten memories are empty cells under their own names
       (``fakeregfile_64x64``, ``fakeregfile_128x64``, ``fakeram_256x64``),
       because their models have no layout; the SoC's memory layouts replace
       them
   * - abstract
     - ``views/srlr_top.lef``
     - class BLOCK, 289.98 x 193.32 um, clipped to the L so that the notch
       is free on every layer; signal pins on M4 and M5 at their edges,
       supply pins on M9
   * - timing models
     - ``views/srlr_top_ss.lib``, ``views/srlr_top_ff.lib`` and their
       ``_min.lib``
     - SS (0.63 V, 100 C) and FF (0.77 V, 25 C), functional mode, from the
       extracted parasitics, each written in a session with only its own
       corner loaded and from the SDC without driving cells; the memories
       inside are typical-only, so the memory paths are estimates
   * - netlists
     - ``views/srlr_top.v``, ``views/srlr_top_pwr.v``
     - the final netlist without and with supply pins; the plain one leaves
       out taps, fillers and decaps
   * - parasitics
     - ``views/srlr_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one extraction from the kit's single rule set, under each corner's
       name
   * - constraints
     - ``views/srlr_top_func.sdc``, ``views/srlr_top_shift.sdc``
     - one SDC a mode, with the clock tree's reference pins resolved
   * - reference model
     - ``model/``, ``tests/cases/``
     - ``make model-check`` runs it on the committed cases
   * - documents and run records
     - ``doc/``, ``runs/``
     - specification, interface, integration notes, design review and the
       record of each run

Open items
~~~~~~~~~~

@@OPEN@@

Changes since the previous release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the first release.
