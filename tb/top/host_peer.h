#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>

#include "frames.h"
#include "link_peer.h"

namespace tme {

class Scoreboard;

// What a register access must return. Unset fields are not checked.
struct RegExpect {
  int refused = -1;             // 0 or 1
  bool check_data = false;
  uint32_t data = 0;
  int matched_count_of = -1;    // EP_COUNT of this endpoint, from the model
  bool no_answer = false;       // CONTROL bit 2 resets the core before the answer leaves
  bool model = false;           // the value the testbench expects now (counters, error capture)
  uint32_t mask = 0xFFFFFFFFu;  // bits of the value that are compared
  std::function<void(const RegData &)> on_answer;
};

// The host bridge: posts and cancels receives, hands over unexpected buffers,
// reads and writes registers, and takes every frame the engine sends.
class HostPeer {
 public:
  HostPeer(LinkPeer &link, Scoreboard &scoreboard);

  void post(const Post &post);
  void cancel(const Cancel &cancel);
  void ubuf_add(const UbufAdd &add);
  void reg_access(const RegAccess &access, const RegExpect &expect);
  void pump();

  // Keeps the ring of every endpoint in the mask topped up with buffers of this size.
  void set_auto_ubuf(uint32_t mask, uint32_t size) {
    auto_ubuf_mask_ = mask;
    auto_ubuf_size_ = size;
  }
  uint64_t new_ubuf_address(int endpoint);

  bool idle() const;
  size_t queued() const;
  int queue_credits(int endpoint) const;
  int posted_credits(int endpoint) const;
  int control_credits() const;
  void set_partition(int endpoint, int size);
  std::string end_checks(const std::array<int, kEndpoints> &posted_held);

  // Queue-credit round trip: from a post or cancel handed to the link to the report that
  // gives its credit back, and how long frames waited here for credits of either pool.
  struct CreditTimes {
    uint64_t count = 0, total_ps = 0, worst_ps = 0;
    void add(uint64_t ps) {
      ++count;
      total_ps += ps;
      worst_ps = std::max(worst_ps, ps);
    }
  };
  CreditTimes queue_round_trip, credit_wait;
  void clear_credit_times() { queue_round_trip = credit_wait = CreditTimes(); }

  std::function<void(const Land &)> on_land;
  std::function<void(const Record &)> on_record;
  std::function<void(uint64_t first_bit_ps)> on_land_start;
  uint64_t now_ps = 0;

 private:
  struct Outgoing {
    int type = 0;
    int endpoint = -1;          // -1 for the control pool
    Words header;
    Words payload;
    uint64_t order = 0;
    uint64_t queued_ps = 0;
    Post post;
    Cancel cancel;
    UbufAdd ubuf;
    RegAccess reg;
    RegExpect expect;
  };

  void enqueue(Outgoing out);
  void on_frame(int type, const Words &header, const Words &payload);
  void on_credit(const CreditWord &credit);
  void on_hint(int hint);
  void queue_returned(int endpoint, uint16_t count);
  void on_flush();
  void refill();

  LinkPeer &link_;
  Scoreboard &scoreboard_;
  std::array<std::deque<Outgoing>, kEndpoints> endpoint_queues_;
  std::deque<Outgoing> control_queue_;
  std::deque<Outgoing> in_link_;       // handed to the link, waiting to be numbered
  uint64_t next_order_ = 0;
  std::array<uint16_t, kEndpoints> queue_granted_{}, queue_sent_{};
  std::array<std::deque<uint64_t>, kEndpoints> queue_sent_ps_;   // one a queue credit in use
  std::array<uint16_t, kEndpoints> posted_granted_{}, posted_sent_{};
  uint16_t control_granted_ = 0, control_sent_ = 0;
  std::array<int, kEndpoints> partition_{};
  std::array<int, kEndpoints> grant_limit_{};   // old partition until the engine has moved the pool
  uint32_t auto_ubuf_mask_ = 0;
  uint32_t auto_ubuf_size_ = 0;
  std::array<uint64_t, kEndpoints> ubufs_given_{}, ubufs_seen_{};
  std::map<uint64_t, int> ubuf_owner_;
  std::array<uint64_t, kEndpoints> ubuf_serial_{};
};

}  // namespace tme
