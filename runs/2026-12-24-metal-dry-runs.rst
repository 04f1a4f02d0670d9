=====================
Metal-only dry runs
=====================

Release 1.3's base layers are meant to take later fixes on metal and via masks alone. Two dry runs show that a metal-only change works on them and passes the whole sign-off with its frozen check. Neither is released: the hand-off takes the base layouts.

Stage
=====

The metal ECO stage works on a copy of a released level's routed database and writes its own build folder (flow/metal/metal.mk). Its scripts rewire existing cells only. They remove no filler, add, move or resize no cell, and run no repair or legalization. The changed nets lose their wires, and the router routes them again incrementally between Metal1 and Metal5. Each dry run has a sign-off configuration of its own that includes the level's limits and common settings, with a frozen table:

.. code-block:: toml

   [frozen]
   start = "build/calendula/final.odb"
   keep = ["base_layers", "ports", "pins", "outline"]
   layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]

``layers`` names the layers that must stay unchanged, so it holds the supply layers above the signal routing and none that the change rewires.

Lane
====

flow/metal/lane.tcl picks the spare cluster nearest the centre of the lane's control (cluster 062, the extra cluster placed there), disconnects the input of its ``inv_0`` from the cluster's tie and joins it to the nearest output of a control register that is neither clock, reset nor scan, ``u_control.variance[214]``, 8.1 um from its driver. The inverter's output stays open, so the function is unchanged. The lane's RTL and netlist for the equivalence checks are those of the base lane.

Top
===

The spin raises the metal revision to 1. The RTL and model changes are patches in eco/ (``METAL_REVISION`` in ``spi_regs`` and in the model). make applies them to a copy of the sources, regenerates the cases there, writes the spin's design description and synthesizes the patched top with the release's settings, so that ``equiv``, ``rtl`` and the benches of the spin's sign-off compare the layout with the patched design. flow/metal/top.tcl moves the one load of ``u_spi_regs.u_metal_revision.low[0]``, a pin of the SPI read multiplexer, to ``high[0]``, the net of the tiehi placed beside the tielo, and routes both nets again. The stream, metal fill and seal ring follow as for the released top. ``make check-revision-metal`` then reads REV on the spin's signed-off netlist at both corners and expects 0x1301.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tracker_lane_metal``
     - ``calendula_metal``
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 4
     - 2
   * - frozen items (base layers, ports, pins, outline, four layers)
     - 8 of 8 passed
     - 8 of 8 passed
   * - router's violations after the change
     - 0
     - 0
   * - stage time
     - 21 s, with the GDS merge
     - 4 s, then 17 min of stream, fill and seal ring
   * - whole sign-off
     - SIGNOFF PASS, 31 passed (``make signoff`` of commit b63803f); on the working build 30 passed and ``record`` failed for want of a row, which a run with ``--record`` then wrote
     - SIGNOFF PASS, 32 passed (``make signoff`` of commit b63803f); REV 0x1301 at both corners
   * - setup and hold slack
     - 1.359 ns and 0.053 ns, as the base lane
     - 0.227 ns and 0.118 ns, as the base top

Four nets were rerouted in the lane: the spare's tie net, the control register's net and two neighbours that the router moved. The top's change rerouted the two revision nets alone.

What was not checked
====================

The lane dry run changes no function, so it shows that a spare can be reached and wired on metal, not that a fix through spares closes timing. The lane dry run was signed off whole on the working build and on the release build, and the top dry run on the release build alone. Its whole run on the working build was stopped before its DRC and LVS, to keep to one whole sign-off at a time when the release run started, after it had written its record and passed every check up to IR drop. ``make signoff`` repeats both on every release build.
