==========================================
03: Top placed on the planned floorplan
==========================================

The first placement of ``bongo_trg`` (planned outlines, 146 um central region, partition abstract) missed the core
clock by far at SS: core_clk WNS -916 ps, TNS -66,249 ps; each lane clock -316 ps.

The worst path ran from ``u_lane3`` ``crc_rem`` through the CRC combine, a chain of constant multiplies by x^8 and
x^-8 and XORs, into ``u_crc_check`` in the centre: a long wire and a deep XOR network in one cycle. Full adders
chosen by synthesis for XOR3 drove a hop's wire in 590 ps. The syndrome combine showed the same pattern at a smaller
scale, and XOR gates had been placed in the upper band over the partitions.

Fixes that went into run 04:

* The CRC combine folds lane by lane, one partition a cycle, in Horner form on V x^16 so every hop steps by x^8 or
  x^-8, with each hop's registers held to the lower band under its own partition. The latency is unchanged.
* Full adders are left out of the top's synthesis.
* The syndrome combine is one balanced XOR per bit, and the upper band over the partitions is a soft keep-out.
* Setup repair runs in the placement step, holding each partition crossing to the top's share of its budget.
* The read strobe AND and its RUN register are held to the middle of the die.

Both RTL changes were compared against the earlier RTL in a side-by-side simulation (400 random flits for the CRC
check, 2,000 random cycles for locate) and all ten testbench runs pass.
