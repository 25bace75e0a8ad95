Kingaroy-RBE
============

Kingaroy-RBE is the slice-rebinding engine of a pooled CXL memory switch, built in ASAP7 for 1.1 GHz. Its documents are these:

- `Kingaroy-RBE specification <specification.html>`_, the microarchitecture, clocking, floorplan and budgets
- `Kingaroy-RBE interface <interface.html>`_, the ports, formats, outcomes and registers
- `Kingaroy-RBE model checking <model_checking.html>`_, the Murphi models of rebinding and back-invalidate
- `Kingaroy-RBE design review <design_review.html>`_, the faults found in the plan and their coverage
- `Kingaroy-RBE clock insertion change <clock_insertion.html>`_, a proposed change for the host input window, not built
- `Kingaroy-RBE integration <integration.html>`_, notes for the chip team
- `Kingaroy-RBE power virus <power_virus.html>`_, the testbench's full-rate workload for throughput and power
- `Kingaroy-RBE test scripts <test_scripts.html>`_, the scan shift and four-state simulations and the surviving mutants
