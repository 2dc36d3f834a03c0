===================
VTEP Learner Design
===================

The VTEP learner maps the VNI of each decapsulated VXLAN descriptor to a
bridge domain and learns, refreshes and moves the binding of its inner source
MAC to its outer IPv4 source, in a SEC-DED protected cuckoo table of eight
banks.

* `VTEP Learner Specification <specification.rst>`_: the design, table format,
  pipeline, update rules, resets, floorplan, clocking and budgets.
* `VTEP Learner Interface <interface.rst>`_: ports, formats, registers,
  commands and the outcomes where requests meet.
* `Integration Notes <integration.rst>`_: edges, clocks, resets, the
  metadata bus and the views for the chip team.
* `Design Review Record <design_review.rst>`_: the review findings, their
  fixes and the tests that cover them.
* `Verification Plan <verification.rst>`_: the testbench runs and the figures
  they print.
* `Throughput Model <throughput.rst>`_: the cycle-level model and its figures.
* `Protocol Models <protocol_models.rst>`_: the Murphi models of the update
  rules.
* `Project Checks <checks.rst>`_: the scan shift simulation and the
  four-state reset check.
