First mutant runs
=================

``signoff run signoff/rbe_top.toml --only mutants`` was first run on commit c443512, with every testbench run passing.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 736 s
         fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

Most survivors sat in one partition instance (``u_port2``, ``u_port4``, ``u_port5``, ``u_port6``, ``u_port7``) whose port the directed runs did not reach, or in registers that no run read back: the slice-counter decode, a tag's release condition, the BI compare's live and owner terms, the reverse-map update at the flip, an event counter above 31, and the MOVE_B readback. The testbench's directed parts now run on all eight ports with moving slices whose numbers differ in every bit position across ports, check the snoop owner before and after every flip, read back every top register, and push every event counter past 32 (commit 1795afe).

============ ============ ==============
draw         c443512      1795afe
============ ============ ==============
all          21 of 30     29 of 30
control      passed       19 of 20
============ ============ ==============

Two survivors remain. Both change the partition's pending-owner bit (``rmap_owned`` held at the flip, and the pending owner loaded outside a FENCE command), and the coordinator always sends FENCE with the owner marked valid after a SHADOW command that also marks it valid, so no sequence that the interface allows shows them.
