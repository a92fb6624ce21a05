===================
lpm_slice documents
===================

``lpm_slice`` is one slice of a router's IPv4 route table on ASAP7 with a
seven-layer metal stack.

* ``specification.rst``: function, units, memories, pipeline, updates, error
  handling, clocks and resets, floorplan and power grid, protocol models and
  the verification plan
* ``interface.rst``: ports, update word, register map, result timing and the
  outcome of requests that meet
* ``design_review.rst``: findings against the design, their fixes and the
  tests that cover them
