First synthesis
===============

The first synthesis of the full RTL ran in the flow's synthesis step
(Yosys through ORFS, ABC_AREA = 1, flattened), with every unit and all
eleven macros in place. ABC's buffers are counted apart, since the flow
removes them at the floorplan. Cells include the eleven macros.

.. list-table::
   :header-rows: 1

   * - BLEND_LANES
     - Commit
     - Cells
     - ABC buffers
     - Cells without ABC buffers
     - Flip-flops
   * - 4
     - 42f4d09
     - 51,951
     - 11,033
     - 40,918
     - 8,265
   * - 2
     - 9778760
     - 49,089
     - 10,446
     - 38,643
     - 8,097

The plan expects about 31,000 cells. Two lanes come nearest, so
``BLEND_LANES`` is set to 2. The design is still 25% over the planned
count with the parameter at its lowest value. It is neither padded nor
cut. A plain Yosys mapping of each unit on its own, at four lanes, puts
the count in the match unit (8,138 cells), the current buffer (7,467),
the blend unit (5,256) and the sequencer (4,404), which hold the
storage and arithmetic that the specification needs. The block takes 87 cycles at two lanes as at four (bench run
test=workload).

A plain Yosys mapping of the whole RTL without the flow's ABC script gave
33,059 cells at four lanes, so the count depends on the mapping script by
about a fifth. The flow's figure above is the one that is carried.

The standard-cell area after scan replacement is 0.86 mm2 against the
plan's estimate of 0.65 mm2, which is why the estimated outline is filled
to 61.5% rather than 54% (see the placement record).
