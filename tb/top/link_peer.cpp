#include "link_peer.h"

#include <cstdio>

namespace tme {

namespace {

constexpr int kNakGuardCycles = 1024;
constexpr int kAckTimeoutCycles = 2048;
constexpr int kCtrlIntervalCycles = 256;
constexpr int kCtrlPromptCycles = 32;

}  // namespace

LinkPeer::LinkPeer(std::string name, Sender own_style, Sender engine_style)
    : name_(std::move(name)), own_style_(own_style), engine_style_(engine_style) {}

void LinkPeer::queue_frame(int type, const Words &header, const Words &payload) {
  Pending p;
  p.type = type;
  p.header = header;
  p.payload = payload;
  queue_.push_back(p);
}

void LinkPeer::set_credit_words(const Words &words) {
  if (words != credit_words_) ctrl_due_ = credit_due_ = true;
  credit_words_ = words;
}

void LinkPeer::force_retrain(bool cut_frame_after_header) {
  if (cut_frame_after_header)
    cut_after_header_ = true;
  else
    enter_training();
}

// TRAINING

void LinkPeer::enter_training() {
  if (current_index_ > 0 && current_index_ < current_.size()) {
    ++counters_.frames_cut;
    printf("LINK %s %llu: training cuts a frame after %zu of %zu words\n", name_.c_str(),
           (unsigned long long)cycle_, current_index_, current_.size());
  }
  state_ = kTraining;
  train_word_ = 0;
  leave_after_block_ = false;
  current_.clear();
  current_index_ = 0;
  idle_run_left_ = 0;
  rx_locked_ = false;
  rx_good_blocks_ = 0;
  rx_words_since_info_ = 0;
  rx_info_ = 0;
  rx_waiting_idle_ = false;
  rx_frame_.clear();
  rx_train_a_run_ = 0;
  engine_locked_ = false;
  engine_left_ = false;
  rx_up_ = false;
  flush_seen_ = false;
  cut_after_header_ = false;
  resumed_ = false;
  ++counters_.trainings;
  if (trace) printf("%s: cycle %llu enters training\n", name_.c_str(), (unsigned long long)cycle_);
  if (on_training) on_training();
}

void LinkPeer::restart_clock() {
  current_.clear();
  current_index_ = 0;
  enter_training();
}

void LinkPeer::leave_training() {
  if (trace)
    printf("%s: cycle %llu up, flush %d, engine expects %d\n", name_.c_str(), (unsigned long long)cycle_,
           int(flush_seen_), engine_next_expected_);
  state_ = kNormal;
  last_ack_move_ = cycle_;
  last_ctrl_cycle_ = cycle_;
  ctrl_due_ = true;
  flush_seen_ = false;
  if (flush_pending_) {
    apply_flush();
  } else {
    handle_ack(engine_next_expected_, false);
    resend_index_ = 0;
    resume();
  }
  if (on_up) on_up();
}

void LinkPeer::resume() {
  if (resumed_) return;
  resumed_ = true;
  if (on_resume) on_resume();
}

// Both directions restart at sequence 0. This runs when the first of our
// receiver and our transmitter leaves training, before any frame moves.
void LinkPeer::apply_flush() {
  ++counters_.flushes;
  flush_pending_ = false;
  check_cleared_ = false;
  resumed_ = true;
  replay_.clear();
  resend_index_ = 0;
  tx_next_seq_ = 0;
  rx_expected_ = 0;
  rx_nak_ = false;
  lose_naks_ = false;
  if (on_flush) on_flush();
}

// The engine sends frames as soon as its own idle run ends, which can be
// before our transmitter has finished its block and idle run, so the
// receiver leaves training on its own when it sees the engine leave.
void LinkPeer::receiver_up() {
  rx_up_ = true;
  rx_train_a_run_ = 0;
  rx_waiting_idle_ = false;
  rx_frame_.clear();
  if (trace) printf("%s: cycle %llu receiver up\n", name_.c_str(), (unsigned long long)cycle_);
  if (flush_pending_) {
    apply_flush();
    return;
  }

  // The engine may send before our transmitter leaves training, so what it
  // received before the retrain is settled here already.
  handle_ack(engine_next_expected_, false);
  resume();
}

void LinkPeer::rx_training_word(Word word) {
  // The INFO word is followed by its complement, and blocks repeat every 16 words.
  ++rx_words_since_info_;
  if (word == kIdle && rx_locked_ && engine_locked_) engine_left_ = true;
  TrainInfo info;
  if (rx_info_ != 0 && word == ~rx_info_ && unpack_train_info(rx_info_, info)) {
    rx_good_blocks_ = rx_words_since_info_ == 16 ? rx_good_blocks_ + 1 : 1;
    rx_words_since_info_ = 0;
    if (check_cleared_ && (info.next_expected != 0 || (!info.flush && !flush_seen_))) {
      check_cleared_ = false;
      if (on_violation)
        on_violation(name_ + ": TRAIN_INFO after a pin reset gives next expected " +
                     std::to_string(info.next_expected) + (info.flush ? " with" : " without") + " the flush flag");
    }
    engine_locked_ = info.locked;
    engine_flush_ = info.flush;
    engine_next_expected_ = info.next_expected;
    if (info.flush) flush_seen_ = flush_pending_ = true;
    if (rx_good_blocks_ >= 2) rx_locked_ = true;
  } else if (rx_words_since_info_ > 16) {
    rx_good_blocks_ = 0;
  }
  rx_info_ = word;
}

// TRANSMIT

Words LinkPeer::build(const Pending &frame) {
  bool nak = rx_nak_ && !lose_naks_;
  if (nak && !sent_nak_) ++counters_.naks_started;
  sent_nak_ = nak;
  return build_frame(own_style_, frame.type, frame.header, frame.payload, frame.seq, rx_expected_, nak);
}

void LinkPeer::start_replay(int from) {
  for (size_t i = 0; i < replay_.size(); ++i) {
    if (replay_[i].seq == from) {
      resend_index_ = i;
      idle_run_left_ = kIdleRun;
      last_replay_from_ = from;
      last_replay_cycle_ = cycle_;
      last_ack_move_ = cycle_;
      ++counters_.replays;
      return;
    }
  }
}

void LinkPeer::handle_ack(int ack, bool nak) {
  while (!replay_.empty()) {
    int distance = (ack - replay_.front().seq) & (kSeqModulo - 1);
    if (distance == 0 || distance > int(replay_.size())) break;
    if (on_acknowledged) on_acknowledged(replay_.front().type, replay_.front().seq);
    replay_.pop_front();
    if (resend_index_ > 0) --resend_index_;
    last_ack_move_ = cycle_;
  }
  if (nak && !engine_nak_) ++counters_.nak_episodes;
  engine_nak_ = nak;
  if (nak) {
    ++counters_.naks_seen;
    bool recent = last_replay_from_ == ack && cycle_ - last_replay_cycle_ < uint64_t(kNakGuardCycles);
    if (!recent) start_replay(ack);
  }
}

Word LinkPeer::next_tx_word() {
  ++cycle_;
  ++counters_.tx_words;

  if (state_ == kTraining) {
    int position = train_word_ % 16;
    ++train_word_;
    TrainInfo info;
    info.locked = rx_locked_;
    info.flush = flush_seen_;
    info.next_expected = rx_expected_;
    Word word = kTrainA;
    if (position == 12) word = kTrainMark;
    if (position == 13) word = pack_train_info(info);
    if (position == 14) word = ~pack_train_info(info);
    if (position == 15 && rx_locked_ && engine_locked_ && (engine_left_ || !follow_engine_exit)) {
      state_ = kLeaving;
      idle_run_left_ = kIdleRun;
    }
    return word;
  }

  if (state_ == kLeaving) {
    if (--idle_run_left_ <= 0) leave_training();
    return kIdle;
  }

  // Words of the frame being sent.
  if (current_index_ < current_.size()) {
    Word word = current_[current_index_++];
    ++counters_.tx_frame_words;
    if (cut_after_header_ && current_is_data_ && current_index_ == 8) {
      enter_training();
      cut_after_header_ = false;
    }
    return word;
  }

  if (!replay_.empty() && cycle_ - last_ack_move_ >= uint64_t(kAckTimeoutCycles)) {
    ++counters_.ack_timeouts;
    start_replay(replay_.front().seq);
  }
  if (stall_words_ > 0) {
    --stall_words_;
    return kIdle;
  }
  if (idle_run_left_ > 0) {
    --idle_run_left_;
    return kIdle;
  }

  current_.clear();
  current_index_ = 0;
  current_is_data_ = false;
  bool idle = resend_index_ >= replay_.size() && (queue_.empty() || hold_transmit_);
  // A busy link carries acknowledgement and NAK in its framing words, so only
  // a credit change sends a control frame between data frames.
  bool ctrl_now = idle ? ctrl_due_ || cycle_ - last_ctrl_cycle_ >= uint64_t(kCtrlIntervalCycles)
                       : credit_due_ && cycle_ - last_ctrl_cycle_ >= uint64_t(kCtrlPromptCycles);
  if (ctrl_now) {
    ctrl_due_ = credit_due_ = false;
    last_ctrl_cycle_ = cycle_;
    if (!(lose_naks_ && rx_nak_)) {
      current_ = build_frame(own_style_, kCtrl, credit_words_, {}, tx_next_seq_, rx_expected_, rx_nak_);
      if (rx_nak_ && !sent_nak_) ++counters_.naks_started;
      sent_nak_ = rx_nak_;
      if (corrupt_ctrl_ > 0 && (rx_nak_ || !corrupt_ctrl_nak_only_)) {
        --corrupt_ctrl_;
        ++counters_.ctrl_corrupted;
        current_.back() ^= 0x00000100u;
      }
    }
  } else if (resend_index_ < replay_.size()) {
    current_ = build(replay_[resend_index_++]);
    current_is_data_ = true;
  } else if (!queue_.empty() && !hold_transmit_ && replay_.size() < size_t(kReplayWindow)) {
    Pending frame = queue_.front();
    queue_.pop_front();
    frame.seq = tx_next_seq_;
    numbered_seq_ = frame.seq;
    tx_next_seq_ = (tx_next_seq_ + 1) & (kSeqModulo - 1);
    if (replay_.empty()) last_ack_move_ = cycle_;
    replay_.push_back(frame);
    resend_index_ = replay_.size();
    current_ = build(frame);
    current_is_data_ = true;
    ++counters_.data_frames_sent;
    if (on_first_send) on_first_send(frame.type, frame.header, frame.payload);
  }
  if (current_.empty()) return kIdle;

  // Planted damage on the outgoing copy only; the replay buffer keeps the good frame.
  if (current_is_data_ && !corruptions_.empty()) {
    Corruption &c = corruptions_.front();
    Framing framing;
    unpack_framing(current_[0], framing);
    if (c.type == 0 || c.type == framing.type) {
      if (c.skip > 0) {
        --c.skip;
      } else {
        int header = header_words_of(own_style_, framing.type);
        switch (c.where) {
          case Corruption::kHeaderCrc:
            current_[size_t(header + 1)] ^= 1u;
            ++counters_.crc_damaged;
            break;
          case Corruption::kFrameCrc:
            current_.back() ^= 0x00010000u;
            ++counters_.crc_damaged;
            break;
          case Corruption::kLength:
            current_[0] ^= 1u << 21;
            break;
          case Corruption::kRetrainAfterHeader:
            cut_after_header_ = true;
            break;
        }
        if (c.lose_ctrl_words > 0) lose_ctrl_until_ = cycle_ + uint64_t(c.lose_ctrl_words);
        corruptions_.pop_front();
      }
    }
  }
  ++counters_.tx_frame_words;
  current_index_ = 1;
  if (trace_words) {
    printf("%s: tx cycle %llu", name_.c_str(), (unsigned long long)cycle_);
    for (Word w : current_) printf(" %08x", w);
    printf("\n");
  }
  return current_[0];
}

// RECEIVE

void LinkPeer::rx_word(Word word, uint64_t time_ps) {
  rx_time_ps_ = time_ps;
  if (trace_words && word != kIdle)
    printf("%s: rx %08x at %.3f us\n", name_.c_str(), word, double(time_ps) / 1e6);
  // Four TRAIN_A words in a row mean the engine is training.
  rx_train_a_run_ = word == kTrainA ? rx_train_a_run_ + 1 : 0;
  if (!rx_up_) {
    rx_training_word(word);
    if (engine_left_) receiver_up();
    return;
  }
  if (rx_train_a_run_ >= 4 && rx_frame_.empty()) {
    enter_training();
    rx_training_word(word);
    return;
  }

  if (rx_waiting_idle_) {
    rx_idle_count_ = word == kIdle ? rx_idle_count_ + 1 : 0;
    if (rx_idle_count_ >= kIdleRun) rx_waiting_idle_ = false;
    return;
  }

  if (!rx_frame_.empty()) {
    rx_frame_.push_back(word);
    if (int(rx_frame_.size()) == rx_frame_length_) {
      Words frame;
      frame.swap(rx_frame_);
      rx_frame(frame);
    }
    return;
  }
  if (word == kIdle || word == kTrainA || word == kTrainMark) return;
  TrainInfo info;
  if (unpack_train_info(word, info)) return;

  Framing framing;
  if (!unpack_framing(word, framing) || framing.length < 2 || framing.length > kMaxFrameWords) {
    ++counters_.frames_dropped;
    ++counters_.rx_bad_frames;
    rx_nak_ = true;
    ctrl_due_ = true;
    rx_waiting_idle_ = true;
    rx_idle_count_ = 0;
    error("framing word " + std::to_string(word) + " not valid");
    return;
  }
  rx_frame_.push_back(word);
  rx_frame_length_ = framing.length;
  rx_frame_start_ps_ = rx_time_ps_;
}

void LinkPeer::rx_frame(const Words &words) {
  SplitFrame split;
  std::string problem;
  bool good = split_frame(engine_style_, words, split, problem);
  if (good) {
    counters_.rx_words_by_type[size_t(split.framing.type & 15)] += words.size();
    ++counters_.rx_frames_by_type[size_t(split.framing.type & 15)];
  }
  if (good && !rx_corrupt_types_.empty() && rx_corrupt_types_.front() == split.framing.type) {
    rx_corrupt_types_.pop_front();
    split.frame_crc_ok = false;
  }
  if (!good || !split.header_crc_ok || !split.frame_crc_ok) {
    ++counters_.frames_dropped;
    ++counters_.rx_bad_frames;
    rx_nak_ = true;
    ctrl_due_ = true;
    rx_waiting_idle_ = true;
    rx_idle_count_ = 0;
    if (!good) error("frame from the engine not parsed: " + problem);
    return;
  }

  if (split.framing.type == kCtrl) {
    if (drop_rx_ctrl_ > 0 || cycle_ < lose_ctrl_until_) {
      if (drop_rx_ctrl_ > 0) --drop_rx_ctrl_;
      ++counters_.ctrl_lost;
      return;
    }
    handle_ack(split.framing.ack, split.framing.nak);
    // The same rule as the engine's receiver: credit words count only when every
    // data frame sent before them has been accepted.
    if (split.framing.seq != rx_expected_) {
      ++counters_.ctrl_credits_ignored;
      return;
    }
    for (Word w : split.header)
      if (on_credit) on_credit(unpack_credit(w));
    return;
  }

  handle_ack(split.framing.ack, split.framing.nak);
  if (split.framing.seq != rx_expected_) {
    ++counters_.frames_dropped;
    rx_nak_ = true;
    ctrl_due_ = true;
    rx_waiting_idle_ = true;
    rx_idle_count_ = 0;
    return;
  }
  rx_expected_ = (rx_expected_ + 1) & (kSeqModulo - 1);
  if (rx_nak_) lose_naks_ = false;
  rx_nak_ = false;
  ctrl_due_ = true;
  ++counters_.frames_received;
  if (on_hint) on_hint(split.framing.hint);
  if (on_frame) on_frame(split.framing.type, split.header, split.payload);
}

}  // namespace tme
