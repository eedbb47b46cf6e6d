#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "frames.h"
#include "link_peer.h"

namespace tme {

class Scoreboard;

// The network chip: sends eager and rendezvous messages within the engine's
// credits and answers get requests.
class NetworkPeer {
 public:
  NetworkPeer(LinkPeer &link, Scoreboard &scoreboard);

  struct Message {
    int endpoint = 0;
    Key key;
    bool rendezvous = false;
    Bytes data;
    uint32_t sender_handle = 0;
    bool hold_last = false;     // keep the last fragment back until released
    uint64_t gap_ps = 0;        // least time between fragments
    uint64_t last_sent_ps = 0;
    int slot = -1;
    uint32_t next_offset = 0;
    bool started = false;
  };

  void send_message(const Message &message);
  void release_held(int endpoint);
  void pump();                  // once per word slot, before the link takes a word

  // Bytes of a message that a get reads; 0x1000000 + n handles.
  uint32_t new_sender_handle() { return next_sender_handle_++; }

  bool idle() const;
  std::string busy() const;     // why the chip is not idle
  bool all_started() const;
  size_t queued_messages(int endpoint) const { return queues_[size_t(endpoint)].size(); }
  size_t queued_messages() const;

  // New messages go to the endpoints in turn, or to one endpoint drawn at random from
  // those holding a message, each endpoint's own messages staying in order.
  void set_random_order(bool random, uint64_t seed) {
    random_order_ = random;
    order_random_.seed(seed);
  }
  int open_slots(int endpoint) const;
  int held_slots(int endpoint) const;
  void set_partition(int endpoint, int size) { partition_[size_t(endpoint)] = size; }
  void set_lose_responses_on_retrain(bool lose) { lose_responses_on_retrain_ = lose; }

  // Get responses held back, or sent at random spacing up to the given gap.
  void hold_responses(bool hold, uint64_t max_gap_ps = 0) {
    responses_held_ = hold;
    response_gap_ps_ = max_gap_ps;
  }
  // STRAY FRAMES AND RESPONSE SHAPES
  // Each GET_REQ takes the next response size of the list, and the last one stays.
  void set_response_bytes(const std::vector<uint32_t> &sizes) {
    response_sizes_ = sizes;
    next_response_size_ = 0;
  }
  bool stray_response(uint32_t offset, uint32_t bytes);
  void stray_cont(int endpoint, int slot, uint32_t offset, uint32_t bytes);
  void set_stop_at_revoke(bool stop) { stop_at_revoke_ = stop; }
  void set_release_delay(int words) { release_delay_ = words; }
  void core_reset(bool pin);

  // Planted wrong expectations: a completed get owed a re-request at the next
  // retrain, a core reset that never happened, and a held response that
  // carries the tag of the next GET_REQ.
  bool plant_owed = false;
  bool plant_tag = false;       // a response of another get with the next tag still held
  void plant_core_reset() { core_reset(false); }
  bool released(int endpoint) const { return released_[size_t(endpoint)]; }
  int buffer_credits(int endpoint) const;
  int message_credits(int endpoint) const;
  std::string credit_report() const;
  std::string end_checks(const std::array<int, kEndpoints> &unexpected_held);

  // MEASUREMENT
  std::function<void(int endpoint, int type, uint64_t header_end_ps)> on_header_sent;
  uint64_t headers_sent = 0;
  uint64_t get_requests = 0;
  uint64_t responses_sent = 0;
  uint64_t rerequests = 0;
  uint64_t fins = 0;
  uint64_t responses_lost = 0;
  uint64_t jobs_replaced = 0;
  std::array<uint64_t, kEndpoints> responses_received{};   // by the engine, by transfer endpoint
  uint64_t now_ps = 0;

 private:
  // One job for each get-window slot. A GET_REQ replaces the job of its slot.
  struct Job {
    bool active = false;
    uint16_t tag = 0;
    uint32_t sender_handle = 0;
    uint32_t next_offset = 0;
    uint32_t end = 0;
    uint32_t bytes = kMaxFragmentBytes;   // of every response but the last
  };

  // A response handed to the link that the engine has not received yet.
  struct SentResponse {
    uint16_t tag = 0;
    uint32_t sender_handle = 0;
    uint32_t offset = 0;
    uint32_t bytes = 0;
    int seq = -1;
    bool stray = false;         // beyond the first byte not accepted, sent by the case
  };

  void on_frame(int type, const Words &header, const Words &payload);
  void on_credit(const CreditWord &credit);
  void on_flush();
  void on_get_req(const GetReq &request);
  void on_resume();
  bool send_response();
  void queue_response(const Job &job, uint32_t offset, uint32_t bytes, bool stray);
  bool covered(uint32_t sender_handle, uint16_t tag, uint32_t begin, uint32_t end) const;
  bool try_send(int endpoint);
  bool send_random();
  void send_frame(const NetFrame &frame, const Bytes &data);
  void report_credits();
  bool slot_free(int endpoint, int slot) const;

  LinkPeer &link_;
  Scoreboard &scoreboard_;
  std::array<std::deque<Message>, kEndpoints> queues_;
  std::array<std::vector<Message>, kEndpoints> open_;    // started, fragments left
  std::array<uint16_t, kEndpoints> buffer_granted_{}, buffer_sent_{};
  std::array<uint16_t, kEndpoints> message_granted_{}, message_sent_{};
  std::array<uint16_t, kEndpoints> slot_vector_{};        // last reported toggle vector
  std::array<std::array<int, kEagerSlots>, kEndpoints> slot_taken_bit_{};  // -1 free, else bit when taken
  std::array<bool, kEndpoints> revoked_{}, released_{};
  std::array<int, kEndpoints> partition_{};
  std::map<uint32_t, Bytes> rendezvous_data_;
  std::array<Job, 64> jobs_;
  int next_job_ = 0;
  std::deque<SentResponse> unreceived_;
  std::map<uint32_t, std::vector<SentResponse>> received_;   // by sender handle
  int generation_ = -1;                 // of the GET_REQs since the last core reset
  int expected_generation_ = -1;        // of the first GET_REQ after it
  uint32_t next_sender_handle_ = 0x1000000;
  int next_endpoint_ = 0;
  bool random_order_ = false;
  std::mt19937_64 order_random_;
  bool response_turn_ = false;
  bool lose_responses_on_retrain_ = false;
  bool responses_held_ = false;
  uint64_t response_gap_ps_ = 0;
  uint64_t next_response_ps_ = 0;
  std::mt19937_64 gap_random_{16};
  std::vector<uint32_t> response_sizes_;
  size_t next_response_size_ = 0;
  int newest_job_ = -1;
  bool stop_at_revoke_ = false;
  int release_delay_ = 0;                                 // words
  std::array<uint64_t, kEndpoints> release_due_{};        // link cycle, 0 when not due
};

}  // namespace tme
