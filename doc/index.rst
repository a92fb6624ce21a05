===================
lpm_slice documents
===================

``lpm_slice`` is one slice of a router's IPv4 route table on ASAP7 with a
seven-layer metal stack. Its documents are:

* lpm_slice specification: function, units, memories, pipeline, updates, error
  handling, clocks and resets, floorplan and power grid, and the verification
  plan
* lpm_slice interface: ports, update word, register map, result timing and the
  outcome of requests that meet
* Protocol models: the model checks of copy-on-write, commit and release
* Design review: findings against the design, their fixes and the tests that
  cover them
* Verification: the testbench runs and how to run them
* Integration: the views handed to the chip, how they are made and checked

.. toctree::
   :hidden:

   specification
   interface
   protocol_models
   design_review
   verification
   integration
