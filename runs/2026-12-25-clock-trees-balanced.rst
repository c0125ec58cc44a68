Clock trees with fed gates and balanced taps
============================================

These runs used ``FLOW_VARIANT=backend`` on a frozen copy of the RTL taken at commit ``0037294``,
before the random-start and capture-start changes, with ``NUM_LANES=3`` and 8 threads.

Two changes were made together after the first build, so their effects are not separated.

The three lane clock gates are now fed from the end of the trunk, each by a buffer of its own,
instead of from the elbow tap. The gated trees are the deepest (1,133 registers each), and their
gates now see the clock about 1.9 ns earlier (0.75 against 2.68 ns). The tree builder's slew aim at the register pins was also bounded to
0.2 ns at the slow corner, which gave edges of 107 to 132 ps instead of about 85 ps.

After the trees are built, the hook measures the mean late arrival at the registers of each
regional and gated tree, and puts a buffer at the root of every tree that lies more than 0.12 ns
before the latest one. It repeats this until no tree is padded::

    clock balance: built  clk_core_east        408 registers, arrival 2.07 to 2.21 ns, mean 2.17
    clock balance: built  clk_core_gated_0    1133 registers, arrival 2.94 to 2.97 ns, mean 2.95
    clock balance: 15 pad buffers in 5 rounds
    clock balance: padded clk_core_east        408 registers, arrival 2.75 to 2.89 ns, mean 2.85
    clock balance: padded clk_core_north       251 registers, arrival 2.95 to 2.98 ns, mean 2.96

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, placement parasitics
     - First build
     - This build
   * - clk_core register arrival
     - 2.32 to 4.85 ns
     - 2.75 to 2.98 ns
   * - Setup endpoints failing before repair
     - 359
     - 6
   * - Setup WNS after repair
     - -0.819 ns
     - +0.74 ns
   * - Hold endpoints failing before repair
     - 3,182
     - 387
   * - Hold buffers
     - 4,797
     - 388
   * - Tree step runtime
     - 53 s
     - 24 s

The read-data registers of the ring SRAMs were moved beside their pins in the same hook. After
placement every A bank had all 32 of its registers far from the pins, some behind buffers that
repair had put on the read data, and the B banks had 9 to 31 each. Each SRAM's clock pin and its
32 registers now hang on five shared leaf buffers under a local driver, and the local skew at
the end is 0.008 to 0.013 ns against the limit of 0.15 ns.

hclk (2.34 to 2.36 ns), clk_smp_a (2.07 to 2.08 ns) and clk_smp_b (2.35 to 2.38 ns) are within
their insertion targets of 2.7, 3.5 and 3.5 ns without padding. The three regional reset stages
were placed at the middle of their reset pins, held inside the elbow, the east arm and the north
arm.
