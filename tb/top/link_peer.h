#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "frames.h"

namespace tme {

// Link layer of a peer chip: training, framing, sequence numbers, replay and
// control frames. Words go out on the peer's own clock (one call per word
// slot) and come in on the engine's clock.
class LinkPeer {
 public:
  LinkPeer(std::string name, Sender own_style, Sender engine_style);

  // WIRE
  Word next_tx_word();
  void rx_word(Word word, uint64_t time_ps = 0);
  uint64_t frame_start_ps() const { return rx_frame_start_ps_; }

  // DATA FRAMES FROM THE APPLICATION
  void queue_frame(int type, const Words &header, const Words &payload);
  size_t queued_frames() const { return queue_.size(); }
  void clear_queue() { queue_.clear(); }
  size_t unacknowledged() const { return replay_.size(); }
  bool up() const { return state_ == kNormal; }
  bool training() const { return state_ == kTraining; }

  // Credit words carried by our control frames. Only changes are sent soon.
  void set_credit_words(const Words &words);

  // APPLICATION HOOKS
  std::function<void(int type, const Words &header, const Words &payload)> on_frame;
  std::function<void(const CreditWord &)> on_credit;
  std::function<void(int hint)> on_hint;   // framing word bits [5:0] of a data frame taken in order
  std::function<void()> on_flush;      // both sides restart at sequence 0
  std::function<void()> on_up;
  std::function<void()> on_training;   // entered training
  std::function<void(const std::string &)> on_error;
  std::function<void(int type, const Words &header, const Words &payload)> on_first_send;

  // GET TRACKING
  // on_acknowledged reports each data frame that the engine has received, in
  // sequence order. on_resume runs once after a retrain without a flush, as
  // soon as the engine's next expected sequence number from training has been
  // applied, so every frame received before the retrain has been reported.
  std::function<void(int type, int seq)> on_acknowledged;
  std::function<void()> on_resume;
  int numbered_seq() const { return numbered_seq_; }

  // TEST CONTROLS
  void force_retrain(bool cut_frame_after_header = false);
  void stall(int words) { stall_words_ += words; }
  struct Corruption {
    int type = 0;            // frame type to hit, 0 any data frame
    int skip = 0;            // matching frames to let pass first
    enum Where { kHeaderCrc, kFrameCrc, kLength, kRetrainAfterHeader } where = kFrameCrc;
    int lose_ctrl_words = 0;   // engine control frames lost from the damaged frame on
  };
  void corrupt_next(const Corruption &c) {
    corruptions_.push_back(c);
    damaged_ = true;
  }
  void corrupt_next_received(int type) { rx_corrupt_types_.push_back(type); }
  void lose_naks() { lose_naks_ = true; }
  void corrupt_ctrl(int count, bool with_nak_only) {
    damaged_ = true;
    corrupt_ctrl_ += count;
    corrupt_ctrl_nak_only_ = with_nak_only;
  }
  void drop_received_ctrl(int count) { drop_rx_ctrl_ += count; }
  void hold_transmit(bool hold) { hold_transmit_ = hold; }

  // PIN RESET
  // Our forwarded clock starts again after the engine's pin reset: the frame
  // it stopped in is lost and we train. Until the flush, every TRAIN_INFO of
  // the engine must give next expected 0, and the flush flag until we echo it.
  void restart_clock();
  void expect_cleared_receiver() { check_cleared_ = true; }
  std::function<void(const std::string &)> on_violation;

  // COUNTERS
  struct Counters {
    uint64_t data_frames_sent = 0;
    uint64_t replays = 0;
    uint64_t ack_timeouts = 0;
    uint64_t frames_received = 0;
    uint64_t frames_dropped = 0;
    uint64_t naks_seen = 0;
    uint64_t nak_episodes = 0;
    std::array<uint64_t, 16> rx_words_by_type{};
    std::array<uint64_t, 16> rx_frames_by_type{};
    uint64_t trainings = 0;
    uint64_t flushes = 0;
    uint64_t tx_words = 0;
    uint64_t tx_frame_words = 0;
    uint64_t rx_bad_frames = 0;
    uint64_t ctrl_corrupted = 0;
    uint64_t ctrl_credits_ignored = 0;   // control frames whose sequence field was not the next expected
    uint64_t crc_damaged = 0;       // data frames sent with a bad header or frame CRC
    uint64_t naks_started = 0;      // frames we sent that set NAK after one that did not
    uint64_t frames_cut = 0;        // frames cut short by our own entry into training
    uint64_t ctrl_lost = 0;         // engine control frames dropped on purpose
  };
  const Counters &counters() const { return counters_; }
  const std::string &name() const { return name_; }
  int next_expected() const { return rx_expected_; }
  uint64_t cycle() const { return cycle_; }
  bool trace = false;
  bool trace_words = false;

  // Whether anything damaged a frame to the engine, or the link retrained,
  // since the case began. Only then may the engine NAK.
  bool may_nak() const { return damaged_ || counters_.trainings > 0; }

  // When set, the peer stays in training until the engine has left it, instead
  // of leaving at the end of the first block in which both sides are locked.
  bool follow_engine_exit = false;

 private:
  enum State { kTraining, kLeaving, kNormal };

  struct Pending {
    int type = 0;
    Words header;
    Words payload;
    int seq = 0;
  };

  void enter_training();
  void leave_training();
  void apply_flush();
  void receiver_up();
  void start_replay(int from);
  void handle_ack(int ack, bool nak);
  void rx_frame(const Words &words);
  void rx_training_word(Word word);
  Words build(const Pending &frame);
  void error(const std::string &text) {
    if (on_error) on_error(name_ + ": " + text);
  }

  std::string name_;
  Sender own_style_;
  Sender engine_style_;
  State state_ = kTraining;
  uint64_t cycle_ = 0;
  Counters counters_;

  // TRANSMIT
  std::deque<Pending> queue_;    // not yet numbered
  std::deque<Pending> replay_;   // numbered, not acknowledged, oldest first
  size_t resend_index_ = 0;      // next replay_ entry to send; replay_.size() when none
  int tx_next_seq_ = 0;
  Words current_;                // frame being sent
  size_t current_index_ = 0;
  bool current_is_data_ = false;
  int idle_run_left_ = 0;
  int train_word_ = 0;
  bool leave_after_block_ = false;
  int stall_words_ = 0;
  bool hold_transmit_ = false;
  uint64_t last_ack_move_ = 0;
  int last_replay_from_ = -1;
  uint64_t last_replay_cycle_ = 0;
  uint64_t last_ctrl_cycle_ = 0;
  bool ctrl_due_ = false;
  bool credit_due_ = false;
  Words credit_words_;
  std::deque<Corruption> corruptions_;
  bool cut_after_header_ = false;

  // RECEIVE
  int rx_expected_ = 0;
  bool rx_nak_ = false;
  bool rx_waiting_idle_ = false;
  int rx_idle_count_ = 0;
  Words rx_frame_;
  int rx_frame_length_ = 0;
  int rx_train_a_run_ = 0;
  std::deque<int> rx_corrupt_types_;
  uint64_t rx_time_ps_ = 0;
  uint64_t rx_frame_start_ps_ = 0;
  bool lose_naks_ = false;
  int corrupt_ctrl_ = 0;
  bool corrupt_ctrl_nak_only_ = false;
  int drop_rx_ctrl_ = 0;
  uint64_t lose_ctrl_until_ = 0;

  // TRAINING
  bool rx_locked_ = false;
  int rx_good_blocks_ = 0;
  int rx_words_since_info_ = 0;
  Word rx_info_ = 0;
  bool engine_locked_ = false;
  bool engine_flush_ = false;
  bool flush_seen_ = false;
  bool engine_left_ = false;
  bool rx_up_ = false;
  bool engine_nak_ = false;
  bool damaged_ = false;
  bool flush_pending_ = false;
  int engine_next_expected_ = 0;
  int numbered_seq_ = -1;
  bool sent_nak_ = false;
  bool resumed_ = true;
  bool check_cleared_ = false;
  void resume();
};

}  // namespace tme
