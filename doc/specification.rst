Receiver specification
======================

The receive FPGA turns the samples of two 12-bit dual ADCs into the customer's
Ethernet frames. You build it as one of two images from one SystemVerilog
source. The top-level parameter ``SHORT_HOP`` selects the variant.

==========  =================  =========  ==========  ==========  ===================
Variant     Symbol rate        ADC clock  Channel     Top order   Core clocks/symbol
==========  =================  =========  ==========  ==========  ===================
Long-hop    25 MBd per stream  50 MHz     28 MHz      1024-QAM    3
Short-hop   50 MBd per stream  100 MHz    56 MHz      256-QAM     1.5
==========  =================  =========  ==========  ==========  ===================

The design is split into a shell and a core. The shell (ADC capture, I/Q
correction, crossing FIFOs, MAC, capture engine and SDRAM controller, host
port, register bus, clocks and resets) has no variant parameter and is
synthesized once as its own netlist. The core is the receiver proper.

The bit-exact model in ``model/`` defines every value that the core computes.
Where this document and the model disagree, the model is taken as wrong and
both are fixed.

.. include:: spec/formats.rst
.. include:: spec/frame.rst
.. include:: spec/timing_recovery.rst
.. include:: spec/timing.rst
.. include:: spec/eq_tracker.rst
.. include:: spec/deframer.rst
.. include:: spec/monitors.rst
.. include:: spec/phase_budget.rst
.. include:: spec/shell_core.rst
.. include:: spec/shell.rst
.. include:: spec/mac_capture.rst
.. include:: spec/io_timing.rst
