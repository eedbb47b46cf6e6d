#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>

#include "frames.h"

namespace tme {

// Times at which each matched header passes the stages between the pins, paired in
// order per endpoint. The network link keeps one order for all endpoints, so its
// stage is assigned to an endpoint when the classifier pushes the header.
class StageTimes {
 public:
  enum Stage {
    kPins,          // end of the header CRC word at the network pins
    kLink,          // descriptor taken from the network link by the classifier
    kClassifier,    // pushed into the queue store
    kQueue,         // delivered into the match unit's input register
    kMatch,         // result taken by the protocol engine
    kEngine,        // landing command taken by the landing unit
    kLandingStart,  // LAND frame started in the landing unit
    kDescriptor,    // LAND descriptor taken by the host link
    kHostPins,      // first bit of the LAND at the host pins
    kStages
  };

  // Points inside the match and engine stages, from the probe numbers 10 on.
  enum Detail {
    kResult,        // result first valid at the protocol engine
    kQueued,        // operation written into the engine's operation queue
    kGathered,      // its SRAM words gathered at the head of the queue
    kPopped,        // taken by the execute stage
    kDetails
  };
  static constexpr int kFirstDetail = 10;

  void clear() {
    FILE *log = log_;
    *this = StageTimes();
    log_ = log;
  }
  void set_log(FILE *log) { log_ = log; }
  void header_sent(int endpoint, uint64_t ps) { times_[kPins][size_t(endpoint)].push_back(ps); }
  void event(int stage, int endpoint, uint64_t ps);
  void landed(int endpoint, uint64_t ps);
  bool measured() const { return messages_ > 0; }
  double shortest_ns(Stage stage, uint32_t endpoints) const;
  void report() const;

 private:
  using EndpointTimes = std::array<std::deque<uint64_t>, kEndpoints>;
  static bool take_oldest(EndpointTimes *queues, size_t count, int endpoint, uint64_t *out);

  std::array<EndpointTimes, kStages> times_;
  std::array<EndpointTimes, kDetails> detail_times_;
  std::array<std::array<uint64_t, kDetails + 2>, 2> detail_total_ps_{};   // even, odd endpoints
  std::array<std::array<uint64_t, kDetails + 2>, 2> detail_longest_ps_{};
  std::array<uint64_t, 2> detail_messages_{};
  std::deque<uint64_t> link_order_;
  std::array<uint64_t, kStages> total_ps_{};
  std::array<std::array<uint64_t, kStages>, 2> parity_total_ps_{};   // even, odd endpoints
  std::array<std::array<uint64_t, kStages>, 2> parity_longest_ps_{};
  std::array<uint64_t, 2> parity_messages_{};
  std::array<uint64_t, kStages> longest_ps_{};
  std::array<std::array<uint64_t, kEndpoints>, kStages> shortest_ps_{};
  uint64_t messages_ = 0;
  std::array<uint64_t, kStages> slowest_{};   // stage times of the slowest message
  int slowest_endpoint_ = -1;
  FILE *log_ = nullptr;           // one line a message, times in ps
};

}  // namespace tme
