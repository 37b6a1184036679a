=================================================
05: Lane reset in mid-traffic (testbench)
=================================================

The ``reset_lane`` run failed on the RTL at commit 85bc795; the other nine runs passed.

* A reset of lane 5 at 473.0 ns made flit 199 fail its CRC. Its eight partial sums had all arrived, but the lane's
  core-side reset (the AND of lane and core reset) cleared the held sums before the top had taken them, so the top
  checked zeros. The sums now have no reset; ``synd_valid`` keeps its reset.
* After the reset of lane 7 two events took 39 and 38 core cycles (limit 34). The flush ended as soon as all lanes
  were ready, with 29 words and an old mark still in lane 5. The first deskew timed out, and the next one ran with
  14 words queued in the latest lane, which drains at one word in eight core cycles. The controller now flushes
  until every lane has shown an empty buffer since it became ready, and a flit whose sums are not all in when RUN
  ends is dropped without an event.

================ =============================================== =====================
Run              Before (commit 85bc795)                          After (commit 8838fb8)
================ =============================================== =====================
reset_lane       FAIL: flit_fail at seq 199, latency 39           PASS, latency 31
other nine runs  PASS, latency 30 to 32                           PASS, latency 30 to 32
================ =============================================== =====================

A sweep of the two reset times in 0.1 ns steps (82 cases, scratch copies of the run) passed after the fix. With only
one of the two fixes, 17 of 41 lane 5 times still failed a flit, or all 41 lane 7 times reached 39 cycles. The
specification's deskew controller and flit store sections were settled to match. The flush rule that waits for an
empty buffer after the last lane is ready was tried first and locked the ``peak`` run (lanes as fast as the core,
where a buffer empties only across an ordered set), so each lane counts from its own ready cycle.
