Instruction register gate ECO
=============================

These scripts made release 1.5's layouts: release 1.4's routed partition
with a functional patch for the instruction register's clock gate, and
release 1.4's top as it stood. Since release 1.6 both levels are laid out
from the RTL again, so the build no longer calls them.

They run at commit ``139f5f7``, from ``flow/`` and ``checks/`` as they stood
there, with that commit's ``make signoff`` (which rebuilds release 1.4 from
``961a991``), ``make eco-slack`` and ``make power-before-packet_core``.

.. list-table::
   :header-rows: 1

   * - Script
     - Step
   * - ``eco_patch.py``
     - Compares the two synthesized netlists endpoint by endpoint by
       random simulation and writes the patch of the changed cone
   * - ``eco_function.tcl``
     - Applies the patch to the routed partition with the start cells
       locked, routes the touched nets and repairs antennas
   * - ``eco_picture.tcl``
     - Pictures of the patched partition
   * - ``eco_slack.tcl``, ``eco_slack.py``
     - Setup and hold on the patched paths before and after, at both grades
