#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "host_peer.h"
#include "link_peer.h"
#include "network_peer.h"
#include "phy.h"
#include "scoreboard.h"
#include "stage_times.h"

namespace tme {

// Control bits returned to the pin shim on every reference clock tick.
enum Control : int {
  kControlResetPin = 1 << 0,    // drive rst_n low
  kControlCoreReset = 1 << 1,
  kControlNetTxReset = 1 << 2,
  kControlHostTxReset = 1 << 3,
  kControlLinkReset = 1 << 4,
  kControlClassifierStall = 1 << 5,   // the classifier takes no host header word
  kControlNetLinkReset = 1 << 6,      // the network link's own domains only
  kControlHostLinkReset = 1 << 7,
  kControlFinish = 1 << 8,
  kControlPeerClocksStop = 1 << 9,    // both peers hold their forwarded clocks low
};

// Runs one case file against the engine: owns both peers, the scoreboard
// and the clocks, and steps through the case lines in simulated time.
class CaseRunner {
 public:
  CaseRunner();
  bool load(const std::string &path);
  int tick(uint64_t now_ps, int status);

  // PIN SHIM
  Word peer_word(int link, uint64_t now_ps);
  int peer_half_period(int link, uint64_t now_ps) { return clocks_[link & 1].next_half_period_ps(now_ps); }
  int lane_delay(int link, int lane) { return lanes_[link & 1].delay_ps(lane); }
  int lane_bits(int link, int lane) const { return lanes_[link & 1].whole_bits(lane); }
  void engine_pair(int link, uint16_t bits, uint64_t sample_ps) { aligners_[link & 1].push_pair(bits, sample_ps); }
  void probe(int endpoint, int kind, const Key &key, bool any_source, bool any_tag, int handle);
  void stage(int stage, int endpoint, uint64_t now_ps);
  int exit_code() const { return exit_code_; }
  void assertion(const std::string &text) { scoreboard_.assertion(text); }
  void core_reset_seen(uint64_t now_ps);
  void sram_access(bool write) { ++(write ? sram_writes_ : sram_reads_); }

 private:
  struct Line {
    int number = 0;
    std::vector<std::string> words;
  };
  struct Options {
    std::map<std::string, std::string> named;
    std::vector<std::string> plain;
  };
  struct PostRecord {
    Post post;
  };
  enum Repost { kRepostAtComplete, kRepostAtHeader, kRepostAtHand };
  struct Load {
    bool active = false;
    bool unexpected = false;
    uint32_t one_bin = 0;           // endpoints whose receives share one exact bin
    uint32_t salt = 0;
    std::array<int, kEndpoints> bins{};
    uint64_t bin_posts = 0;
    uint64_t bin_strays = 0;
    uint32_t endpoints = 0;
    uint64_t count = 0;
    uint64_t sent = 0;
    uint64_t done = 0;
    uint32_t bytes = 36;
    int depth = 0;
    int position = 1;
    int block = 0;                  // receives that never fit, posted first on each one-bin endpoint
    std::set<uint64_t> blockers;    // endpoint << 32 | tag
    uint32_t next_tag = 0;
    uint16_t communicator = 1;
    int source = -1;                // -1 for the endpoint number
    bool one_tag = false;           // every fitting receive of a one-bin endpoint carries tag0
    uint32_t tag0 = 0;
    bool own_tags = false;          // other endpoints count their own tags up from first_tag
    std::array<uint32_t, kEndpoints> endpoint_tags{};
    Repost repost = kRepostAtComplete;
    uint64_t repost_delay_ps = 0;   // from the repost point to the post
    bool random_order = false;      // the network chip draws among the messages it holds
    size_t window = 0;              // messages the chip holds, 0 for two an endpoint
    int next_endpoint = 0;          // of the next message handed with a window
    std::deque<std::pair<uint64_t, int>> reposts_due;   // time, endpoint
    std::array<std::deque<int>, kEndpoints> free_handles;
    uint64_t start_ps = 0;
    uint64_t last_done_ps = 0;
    uint64_t first_header_ps = 0;
    uint64_t last_header_ps = 0;
    std::array<std::deque<uint32_t>, kEndpoints> posted_tags;
    std::array<std::deque<uint64_t>, kEndpoints> header_times;
    std::vector<double> latencies_ns;
    std::array<std::vector<double>, 2> parity_latencies_ns;   // even, odd endpoints
    double worst_ns = -1;
    uint64_t worst_header_ps = 0;   // header end of the message with the worst latency
    std::map<int, uint32_t> handle_tag;
    double bar_rate = 7.8;
    double bar_completion = 0;
    double bar_latency_ns = 1000;
    uint64_t gap_ps = 0;            // spacing of messages, 0 for line rate
    uint64_t held_back = 0;
    std::array<uint64_t, 16> words_at_start{};
    uint64_t control_frames_at_start = 0;
    uint64_t last_queued_ps = 0;

    // Rendezvous share: every rts_every-th message is an RTS of rts_len bytes.
    int rts_every = 0;
    uint32_t rts_len = 0;
    uint32_t buffer = 256;
    std::set<uint32_t> rts_tags;
    uint64_t rts_sent = 0;
    uint64_t sram_at_start = 0;
    uint64_t frames_at_start = 0;
    uint64_t sram_at_done = 0;
    uint64_t frames_at_done = 0;
  };

  bool expand(std::vector<Line> &out, size_t &index, const std::vector<Line> &in, int depth,
              const std::map<std::string, long> &variables);
  bool step();                 // runs lines until one waits; false at the end
  bool run_line(const Line &line);
  bool condition_met();
  void finish(bool passed_checks);
  void fail(const Line &line, const std::string &text);
  long number(const std::string &text, bool &ok);
  Options options(const std::vector<std::string> &words, size_t first);
  int link_index(const std::string &name, bool &ok);
  void load_pump();
  bool load_message(int endpoint, NetworkPeer::Message &message);
  void hand_to_chip(const NetworkPeer::Message &message);
  int next_load_endpoint(int endpoint) const;
  uint32_t post_for_load(int endpoint, int handle, uint32_t tag);
  uint32_t load_tag(int endpoint);
  uint16_t load_source(int endpoint) const { return uint16_t(load_.source < 0 ? endpoint : load_.source); }
  void load_repost(int endpoint);
  void bin_report();
  void load_report();
  void load_note_done();
  void apply_reset(const std::string &which, uint64_t duration_ps, bool checked = false);
  void forget_core_state();
  std::string credit_problems();
  void repost(int endpoint, int handle);

  // COUNTERS AND ERROR CAPTURE AS THE TESTBENCH SEES THEM
  uint64_t endpoint_count(int endpoint, int k);
  uint64_t link_count(int link, int k);
  void clear_counts(uint32_t bits);
  bool register_value(int address, uint32_t &value);
  long counter_value(const std::string &name);

  // EVENT TRACE
  void trace_start(int detail);
  void trace_read();
  void trace_compare();

  Scoreboard scoreboard_;
  StageTimes stages_;
  uint32_t salt_ = 0;             // HASH_SALT as the case last wrote it, accepted
  LinkPeer net_link_;
  LinkPeer host_link_;
  NetworkPeer net_;
  HostPeer host_;
  PeerClock clocks_[2];
  LaneDelays lanes_[2];
  WordAligner aligners_[2];

  std::string case_name_;
  std::vector<Line> lines_;
  size_t next_line_ = 0;
  uint64_t now_ps_ = 0;
  uint64_t timeout_ps_ = 200000000;
  enum Wait { kNone, kUntil, kUp, kQuiet, kReleased, kLoad, kReset, kSent, kSettle } wait_ = kNone;
  uint64_t wait_until_ps_ = 0;
  uint64_t wait_deadline_ps_ = 0;
  int wait_argument_ = 0;
  bool release_polled_ = false;   // a read of EP_RELEASED is out for the current wait
  const Line *wait_line_ = nullptr;
  int control_ = 0;
  uint64_t reset_end_ps_ = 0;
  int reset_bits_ = 0;
  bool finished_ = false;
  bool settled_ = false;
  uint64_t quiet_since_ps_ = 0;
  bool up_once_ = false;
  bool core_reset_requested_ = false;
  bool check_error_capture_ = true;   // ERROR_CAPTURE must read 0 at the end
  bool model_error_capture_ = false;  // or the first error the testbench expects
  std::array<std::array<uint64_t, 12>, kEndpoints> endpoint_base_{};
  std::array<std::array<uint64_t, 6>, 2> link_base_{};
  bool trace_running_ = true;
  int trace_start_detail_ = 0;
  std::array<std::vector<uint32_t>, kEndpoints> trace_pushes_;
  std::array<size_t, kEndpoints> trace_outcome_start_{};
  uint64_t trace_frames_start_ = 0;
  std::vector<std::array<uint32_t, 2>> trace_entries_;
  size_t trace_answers_ = 0;
  uint64_t trace_lost_ = 0;
  const Line *trace_line_ = nullptr;
  bool plant_trace_ = false;
  int exit_code_ = 1;
  int next_request_tag_ = 1;
  std::map<int, PostRecord> posts_;
  std::map<int, int> reposts_;   // handle, reposts left
  std::vector<std::string> failures_;
  Load load_;
  const Line *load_line_ = nullptr;
  int status_ = 0;
  uint64_t host_flushes_ = 0;
  uint64_t sram_reads_ = 0;
  uint64_t sram_writes_ = 0;
  uint64_t network_frames() const { return net_.headers_sent + net_.responses_sent; }
  long resets_before_wait_ = 0;
  uint64_t classifier_stall_end_ps_ = 0;
  uint64_t clocks_restart_ps_ = 0;   // peer clocks stopped by a pin reset until then
};

}  // namespace tme
