Cases of the pin-level defects
==============================

Each case below was written against RTL that had the defect, driven only at
the pins of ``tme_top``, and was seen to fail there before the RTL was
mended. The failures were recorded in the messages of the commits that added
the cases, and are gathered here.

.. list-table::
   :header-rows: 1

   * - Case
     - Added in
     - Failed on
     - How it failed
   * - ``top_pin_reset_clocks_stop``
     - 3b1c17e
     - b962b32
     - after the first pin reset TRAIN_INFO gave next expected 9 (network)
       and 67 (host) with the flush flag, and posts from before the reset
       were pushed into the queues again
   * - ``top_rendezvous_wait_long``
     - c023543
     - b962b32
     - three transfers stopped at 1,792 of 2,048 bytes once the held
       responses came, and nothing else landed
   * - ``top_rendezvous_slow_gets``
     - c023543
     - b962b32
     - LANDs stopped on nine endpoints with responses up to 2.5 us apart
   * - ``top_split_posted_credits``
     - 6d03093
     - b962b32
     - after ``SPLIT[0]=2`` the host bridge still held 512 posted credits on
       pools 0x10 and 0x11
   * - ``top_protocol_error_once``
     - 6d03093
     - b962b32
     - one stray get response and one stray EAGER_CONT each read
       ERROR_LATER 1
   * - ``top_rerequest_boundaries``
     - 6d03093
     - b962b32
     - a re-request answered in 256-byte responses after a retrain stopped
       the transfer at 384 of 2,048 bytes
   * - ``top_disable_open_message`` and ``_stop``
     - 6d03093
     - b962b32
     - the receive of a message open at the disable never completed and
       EP_EMPTY stayed 0
   * - ``top_disable_empty_window``
     - adece2d
     - b962b32
     - "engine_core: disabled endpoints 0200 left the empty state" at the
       first offset, and EP_EMPTY showed endpoint 9 empty while its slot
       was open
   * - ``top_retrain_replay_count``
     - 7f13577
     - b962b32
     - LINK_COUNTER[1][3] and [1][5] read 1 after the first host retrain and
       2 after the second
   * - ``top_release_after_replay``
     - cd254ab
     - 47d659e
     - the engine closed the slot with a COMPLETE of status 4 and dropped the
       replayed fragment with EVENT 0x01 (3 LANDs, 768 bytes)

All of them pass at fe0a662 (RTL of d8baba8) and at a65e6d8, in the short
case set of ``make top-test``.

The testbench of this day was built once more against the RTL of 47d659e.
There ``top_release_after_replay`` also fails, but by a stall ("no quiet
within the line's time limit"), because the testbench's peers now send the
sequence field that the mended link expects in every control frame. The
same testbench does not build against the RTL of b962b32, because its
probes name classifier signals that came later, so the failures on b962b32
were not run again.
