Release 1.0
===========

Release 1.0 is the meshlet primitive assembler as it goes to chip integration:
the block ``mpa_top`` with its eight hardened partitions, built with the late
ECO that drops a triangle with two equal indices. The ECO was made on the
frozen partition database, so the partition keeps its outline, pins and macro
placement, and the top's own netlist and database are those of the build
before the ECO.

The release run is release_5, one ``SIGNOFF_RELEASE=1 make signoff`` from a
clean checkout of ba413a0 (runs/release_5). The design is not signed off:
both ``--release`` runs read SIGNOFF FAIL on the open items below.

Contents
--------

The views come from the ECO build and are collected by
``make handoff HANDOFF_ECO=1`` into build/handoff. The Integration notes
(section Views) describe each file.

- the block's GDS, the top merged with the ECO partition
- the partition's abstract LEF
- the partition's Liberty timing models at SS, TT and FF, for both modes
  together and for each mode (func, shift), with its clock latency at each
  corner
- the final netlists of the top and of the partition
- the SPEF of both levels at SS, TT and FF
- the SDC of both levels for each mode, and the flat set that reads them
  together
- the per-partition budgets, which are the partition's SDC
- a README and a MANIFEST with the size and SHA-256 of every file

The repository at the release commit carries everything else: the RTL and
its testbench, the ECO patches, the constraints, the flow and ECO scripts,
the sign-off configurations, the design plan, the Interface specification,
the Integration notes, the design review and the run record. GDS, netlists,
SPEF and Liberty are never committed, so they are rebuilt from that commit.

How it was built
----------------

From a clean checkout of the release commit:

1. ``SIGNOFF_RELEASE=1 make signoff`` takes the partition to GDS with its
   four ECO rounds, then builds the top (views, top to GDS, the top's ECO
   stage) beside the partition's sign-off and the late ECO: ``make eco-rtl``
   and ``make eco-part`` apply the ECO patches to a copy of the sources and
   the new compares to the frozen partition database, ``make eco-part-count``
   reports the changed-instance count, the ECO partition is signed off and
   its views are written into build/mpa_part_eco/views. The top is then
   signed off as built and again with its GDS merged with the ECO partition
   (``make eco-top-gds``), the project's own checks run on both builds, and
   ``make handoff HANDOFF_ECO=1`` collects the views.
2. Within that run every sign-off run writes its figures to
   runs/signoff.csv (``--record``). The released configurations,
   ``mpa_part_eco`` and ``mpa_top_eco``, are then judged again with
   ``signoff run --release``, where nothing may be open and the figures must
   lie within 2% of that record.

What is not signed off
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - judged by
     - status
   * - frozen partition and top
     - ``make signoff`` (``signoff/mpa_part.toml``, ``signoff/mpa_top.toml``)
     - partition SIGNOFF OPEN: clock slew 106.7 ps, 14 slew pins; top SIGNOFF FAIL: port skew 51.2 ps against 44.45, and its slack row, which setup now meets (+0.03 ps); IR 2.44% / 2.51% and levels open
   * - ECO partition
     - ``signoff run signoff/mpa_part_eco.toml --release``
     - SIGNOFF FAIL: the frozen partition's clock slew and 5 slew pins, and the slack row that it now meets (setup +8.3 ps, hold +6.9 ps); 181 of 33,845 cells changed (0.53%)
   * - top with the ECO partition
     - ``signoff run signoff/mpa_top_eco.toml --release``
     - SIGNOFF FAIL: port skew 51.2 ps at SS, IR 2.44% / 2.51%, levels, and the slack row that setup now meets; record passes
   * - flat timing
     - ``make flat-timing``
     - every slack met; views apart from flat on 4 paths (one hold path 10.1 ps, two shift paths to ``scan_out`` about 35 ps)
   * - scan shift
     - ``make check-scan-part check-scan-top``
     - passes, 56 chains
   * - reset simulation
     - ``make check-reset-part check-reset-top``
     - passes at both levels
   * - targets
     - ``make targets``
     - every target met

Every item that the release run leaves open stands in signoff/pending with its
figure and cause, and the README then says that the design is not signed off.

The register files have a typical view only, so every timing, power and
IR-drop figure of this release is an estimate (Integration notes, section
Estimates).
