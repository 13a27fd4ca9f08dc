ECO scripts
===========

Release 1.4 added the CANDIDATES_UNDER_CUT register (0x004D) to the release 1.3
block by a functional ECO. Release 2.0 holds that register in ``rtl/`` as base
RTL, and ``tb/``, ``model/`` and ``tests/cases`` hold the bench, model and cases
of release 1.4, so the release 1.4 patches, their make targets and the ECO
sign-off configuration no longer stand at this commit. Release 1.4 builds from
its own commit, 3900d58 (see the README).

Two scripts of that ECO round stay in the tree, outside the build and CI. They
run at commit 3900d58, whose ``make eco1`` target applies the release 1.4
patches and calls them. No make target runs them at this commit, and neither
has been run on a release 2.0 or 2.1 database.

.. list-table::
   :header-rows: 1

   * - Script
     - Does
     - Use on a later release
   * - ``scripts/eco_cones.py``
     - Simulates the routed netlist and a new synthesis on random values at the
       shared registers, ports and macro outputs, takes as changed every register
       or clock gate whose input differs, and copies the fan-in cone of each
       changed and new register from the new synthesis, reusing every base net of
       equal value. It writes the patch as JSON and as Tcl.
     - Finds the gates that a change needs. A metal-only ECO then maps those
       gates onto the spare cells of the spare-cell map
       (``build/mancos_tm/views/mancos_tm_spares.txt``) instead of creating
       them; that mapping step is not written yet.
   * - ``eco/eco1.tcl``
     - The release 1.4 round on the routed database: creates and places the
       patch's cells, clocks and stitches the new flops, repairs only the changed
       nets, routes them incrementally in two rounds, fills, and writes DEF, GDS
       and netlist. It reads the base database from ``ECO_BASE_DB`` and the patch
       from ``ECO_PATCH``.
     - Its incremental repair, routing and change report serve a metal-only
       round. Its placement of new cells and its scan stitch of new flops do not:
       a metal-only round places nothing and leaves spare flip-flops off the
       chains.

How a metal-only ECO uses the spares is set out in the integration notes,
section Spare cells.
