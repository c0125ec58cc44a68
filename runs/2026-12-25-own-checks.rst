Own checks on bad inputs
========================

Every check that the project writes was run once on an input made bad on
purpose, in a scratch copy outside the repository, and was seen to fail. The
bad inputs were then removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``tests/model/run.sh``
     - one expected lag sum changed from 14 to 16; in a copy of the model, a
       sign flip in the imaginary sum, a missing offset limit, no 45-bit wrap
       and ``>`` for ``>=`` in the requantizer
     - ``303 passed, 1 failed``; each model fault caught
   * - ``tests/lane/run.sh``
     - one rotation table entry, the clamp limit, the GAP rule after a short
       integration
     - ``LANE UNIT FAIL`` each time
   * - ``tests/path/run.sh``
     - 17 single-line faults in copies of the capture, time base and dump
     - every one caught
   * - ``tests/infra/run.sh``
     - frozen round-robin pointer, no ARM look-ahead, loss threshold of 8,
       a lane requesting while its entry is pending
     - ``INFRA UNIT FAIL`` each time
   * - ``tests/restart/run.sh``
     - a corrupted ring write, a hidden ring write, zeroed lane read data, a
       dropped dump write, a resume limit of 8 cycles
     - each reported as corrupted, lost or late; the duplicated-word check has
       not been seen to fail
   * - ``tb/run.sh`` (top-level bench)
     - a stub design, then the design faults of the bench integration record
     - failing runs, as that record shows
   * - ``flow/check_floorplan.tcl``
     - one SRAM turned to R0 and unfixed, one cell moved into the notch
     - failed
   * - ``flow/ci_checks.tcl``
     - an SDC with a port name that matches nothing, and a deleted clock
     - failed
   * - ``tools/check.sh``
     - a ``PATH`` without the tools
     - ``tools: FAIL``
