#include "network_peer.h"

#include <algorithm>

#include "scoreboard.h"

namespace tme {

NetworkPeer::NetworkPeer(LinkPeer &link, Scoreboard &scoreboard) : link_(link), scoreboard_(scoreboard) {
  partition_.fill(kUnitEntries / 2);
  on_flush();
  link_.on_frame = [this](int type, const Words &header, const Words &payload) { on_frame(type, header, payload); };
  link_.on_credit = [this](const CreditWord &credit) { on_credit(credit); };
  link_.on_flush = [this]() { on_flush(); };
  link_.on_training = [this]() {
    if (!lose_responses_on_retrain_) return;
    for (Job &job : jobs_) {
      if (!job.active) continue;
      responses_lost += (job.end - job.next_offset + kMaxFragmentBytes - 1) / kMaxFragmentBytes;
      job.active = false;
    }
  };
  link_.on_resume = [this]() { on_resume(); };
  link_.on_acknowledged = [this](int type, int seq) {
    if (type != kGetResp) return;
    if (unreceived_.empty() || unreceived_.front().seq != seq) {
      scoreboard_.error("network link acknowledged a GET_RESP the network peer did not send");
      return;
    }
    const SentResponse &r = unreceived_.front();
    const Transfer *transfer = scoreboard_.model.transfer_by_sender(r.sender_handle);
    if (r.stray) {
      ErrorReport report;
      report.code = kErrorProtocol;
      report.endpoint = transfer ? transfer->endpoint : 0;
      report.fields_known = true;
      report.field0 = r.bytes << 16 | r.tag;
      report.field1 = r.offset;
      scoreboard_.model.report_error(report);
      unreceived_.pop_front();
      return;
    }
    if (transfer) ++responses_received[size_t(transfer->endpoint)];
    received_[r.sender_handle].push_back(r);
    unreceived_.pop_front();
  };
  link_.on_first_send = [this](int type, const Words &header, const Words &payload) {
    if (type == kGetResp) {
      ++responses_sent;
      for (SentResponse &r : unreceived_)
        if (r.seq < 0) {
          r.seq = link_.numbered_seq();
          break;
        }
      return;
    }
    if (type == kCtrl) return;
    NetFrame frame;
    std::string error;
    if (!parse_net_frame(type, header, payload, frame, error)) {
      scoreboard_.error("network peer sent a frame it cannot parse: " + error);
      return;
    }
    Bytes data;
    if (type == kRts) data = rendezvous_data_[frame.sender_handle];
    scoreboard_.net_sent(frame, data);
    ++headers_sent;
    if (on_header_sent && type != kEagerCont) on_header_sent(frame.endpoint, type, now_ps + 6 * 8000);
  };
}

void NetworkPeer::send_message(const Message &message) { queues_[size_t(message.endpoint)].push_back(message); }

void NetworkPeer::release_held(int endpoint) {
  for (Message &m : open_[size_t(endpoint)]) m.hold_last = false;
  for (Message &m : queues_[size_t(endpoint)]) m.hold_last = false;
}

// A message whose last fragment is held back waits for the case, not for the engine.
bool NetworkPeer::idle() const {
  for (const Job &job : jobs_)
    if (job.active) return false;
  if (link_.queued_frames() > 0 || link_.unacknowledged() > 0) return false;
  for (int e = 0; e < kEndpoints; ++e) {
    if (!queues_[size_t(e)].empty()) return false;
    for (const Message &m : open_[size_t(e)])
      if (!m.hold_last || m.data.size() - m.next_offset > size_t(kMaxFragmentBytes)) return false;
  }
  return true;
}

std::string NetworkPeer::busy() const {
  std::string text;
  int jobs = 0;
  for (const Job &job : jobs_) jobs += job.active;
  if (jobs) text += " " + std::to_string(jobs) + " get jobs;";
  if (responses_held_) text += " responses held;";
  if (link_.queued_frames() || link_.unacknowledged())
    text += " " + std::to_string(link_.queued_frames()) + " frames queued and " + std::to_string(link_.unacknowledged()) +
            " not acknowledged;";
  for (int e = 0; e < kEndpoints; ++e)
    if (!queues_[size_t(e)].empty() || !open_[size_t(e)].empty())
      text += " endpoint " + std::to_string(e) + " has " + std::to_string(queues_[size_t(e)].size()) +
              " messages waiting and " + std::to_string(open_[size_t(e)].size()) + " open, " +
              std::to_string(message_credits(e)) + " message and " + std::to_string(buffer_credits(e)) +
              " buffer credits;";
  return text;
}

size_t NetworkPeer::queued_messages() const {
  size_t held = 0;
  for (const auto &queue : queues_) held += queue.size();
  return held;
}

bool NetworkPeer::all_started() const {
  for (const auto &queue : queues_)
    if (!queue.empty()) return false;
  return true;
}

int NetworkPeer::open_slots(int endpoint) const {
  int open = 0;
  for (int bit : slot_taken_bit_[size_t(endpoint)]) open += bit >= 0;
  return open;
}

int NetworkPeer::held_slots(int endpoint) const {
  int held = 0;
  for (const Message &m : open_[size_t(endpoint)]) held += m.hold_last;
  return held;
}

int NetworkPeer::buffer_credits(int endpoint) const {
  return int16_t(uint16_t(buffer_granted_[size_t(endpoint)] - buffer_sent_[size_t(endpoint)]));
}

int NetworkPeer::message_credits(int endpoint) const {
  return int16_t(uint16_t(message_granted_[size_t(endpoint)] - message_sent_[size_t(endpoint)]));
}

std::string NetworkPeer::credit_report() const {
  std::string text;
  for (int e = 0; e < kEndpoints; ++e)
    text += " ep" + std::to_string(e) + " buf " + std::to_string(buffer_credits(e)) + " msg " +
            std::to_string(message_credits(e)) + " slots " + std::to_string(open_slots(e));
  return text;
}

std::string NetworkPeer::end_checks(const std::array<int, kEndpoints> &unexpected_held) {
  std::string problems;
  for (int e = 0; e < kEndpoints; ++e) {
    std::string where = "network endpoint " + std::to_string(e) + ": ";
    if (buffer_credits(e) != kRegionBlocks)
      problems += where + "buffer credits " + std::to_string(buffer_credits(e)) + " of 16 after quiet\n";
    if (!revoked_[size_t(e)] && message_credits(e) != partition_[size_t(e)] - unexpected_held[size_t(e)])
      problems += where + "message credits " + std::to_string(message_credits(e)) + ", expected " +
                  std::to_string(partition_[size_t(e)] - unexpected_held[size_t(e)]) + "\n";
    if (open_slots(e) != 0) problems += where + std::to_string(open_slots(e)) + " eager slots not returned\n";
  }
  return problems;
}

bool NetworkPeer::slot_free(int endpoint, int slot) const { return slot_taken_bit_[size_t(endpoint)][size_t(slot)] < 0; }

// CREDITS

void NetworkPeer::on_flush() {
  buffer_granted_.fill(kRegionBlocks);
  buffer_sent_.fill(0);
  for (int e = 0; e < kEndpoints; ++e) message_granted_[size_t(e)] = uint16_t(partition_[size_t(e)]);
  message_sent_.fill(0);
  slot_vector_.fill(0);
  for (auto &slots : slot_taken_bit_) slots.fill(-1);
  revoked_.fill(false);
  released_.fill(false);
  release_due_.fill(0);
  for (auto &open : open_) open.clear();
  for (Job &job : jobs_) job.active = false;
  unreceived_.clear();
  received_.clear();
  link_.clear_queue();
  report_credits();
}

void NetworkPeer::report_credits() {
  Words words;
  for (int e = 0; e < kEndpoints; ++e) {
    if (!released_[size_t(e)]) continue;
    CreditWord c;
    c.pool = 0x10 + e;
    c.release = true;
    c.count = message_sent_[size_t(e)];
    words.push_back(pack_credit(c));
  }
  link_.set_credit_words(words);
}

void NetworkPeer::on_credit(const CreditWord &c) {
  if (scoreboard_.network_in_reset()) return;
  int e = c.pool & 15;
  if (c.pool < 0x10) {
    buffer_granted_[size_t(e)] = c.count;
    if (buffer_credits(e) > kRegionBlocks)
      scoreboard_.error("buffer pool of endpoint " + std::to_string(e) + " granted " +
                        std::to_string(buffer_credits(e)) + " blocks, over 16");
  } else if (c.pool < 0x20) {
    if (c.revoke) {
      if (stop_at_revoke_) {
        for (const Message &m : open_[size_t(e)]) scoreboard_.abandoned(e, m.slot);
        open_[size_t(e)].clear();
      }
      revoked_[size_t(e)] = true;
    } else {
      if (revoked_[size_t(e)] || released_[size_t(e)]) {
        revoked_[size_t(e)] = false;
        released_[size_t(e)] = false;
        release_due_[size_t(e)] = 0;
        report_credits();
      }
      message_granted_[size_t(e)] = c.count;
      if (message_credits(e) > partition_[size_t(e)] || message_credits(e) < 0)
        scoreboard_.error("message pool of endpoint " + std::to_string(e) + " reports " +
                          std::to_string(message_credits(e)) + " free, partition " +
                          std::to_string(partition_[size_t(e)]));
    }
  } else if (c.pool < 0x30) {
    uint16_t toggled = uint16_t(c.count ^ slot_vector_[size_t(e)]);
    slot_vector_[size_t(e)] = c.count;
    for (int s = 0; s < kEagerSlots; ++s) {
      if (!((toggled >> s) & 1)) continue;
      int &taken = slot_taken_bit_[size_t(e)][size_t(s)];
      if (taken < 0) {
        scoreboard_.error("eager slot " + std::to_string(s) + " of endpoint " + std::to_string(e) +
                          " returned while not taken");
        continue;
      }
      for (const Message &m : open_[size_t(e)])
        if (m.slot == s)
          scoreboard_.error("eager slot " + std::to_string(s) + " of endpoint " + std::to_string(e) +
                            " returned before its last fragment was sent");
      taken = -1;
      scoreboard_.count("slots.returned");
    }
  } else {
    scoreboard_.error("credit word for unknown pool " + std::to_string(c.pool));
  }
}

// SENDING

void NetworkPeer::send_frame(const NetFrame &frame, const Bytes &data) {
  Words payload = pack_bytes(frame.payload);
  if (frame.type == kRts) rendezvous_data_[frame.sender_handle] = data;
  link_.queue_frame(frame.type, net_header_words(frame), payload);
  if (frame.type != kGetResp) {
    int blocks = std::max(1, int((frame.payload.size() + kBlockBytes - 1) / kBlockBytes));
    buffer_sent_[size_t(frame.endpoint)] = uint16_t(buffer_sent_[size_t(frame.endpoint)] + blocks);
  }
}

bool NetworkPeer::try_send(int e) {
  auto &open = open_[size_t(e)];

  // Fragments of open messages first.
  for (auto it = open.begin(); it != open.end(); ++it) {
    Message &m = *it;
    if (now_ps < m.last_sent_ps + m.gap_ps) continue;
    uint32_t count = std::min<uint32_t>(uint32_t(m.data.size()) - m.next_offset, kMaxFragmentBytes);
    bool last = m.next_offset + count == m.data.size();
    if (last && m.hold_last) continue;
    int blocks = std::max(1, int((count + kBlockBytes - 1) / kBlockBytes));
    if (buffer_credits(e) < blocks) return false;
    NetFrame f;
    f.type = kEagerCont;
    f.endpoint = e;
    f.slot = m.slot;
    f.last = last;
    f.offset = m.next_offset;
    f.payload.assign(m.data.begin() + m.next_offset, m.data.begin() + m.next_offset + count);
    m.next_offset += count;
    m.last_sent_ps = now_ps;
    send_frame(f, Bytes());
    if (last) open.erase(it);
    return true;
  }

  // Then a new message.
  auto &queue = queues_[size_t(e)];
  if (queue.empty() || revoked_[size_t(e)] || message_credits(e) < 1) return false;
  Message m = queue.front();
  NetFrame f;
  f.endpoint = e;
  f.key = m.key;
  f.message_length = uint32_t(m.data.size());
  if (m.rendezvous) {
    if (buffer_credits(e) < 1) return false;
    f.type = kRts;
    f.sender_handle = m.sender_handle;
  } else {
    uint32_t count = std::min<uint32_t>(uint32_t(m.data.size()), kMaxFragmentBytes);
    int blocks = std::max(1, int((count + kBlockBytes - 1) / kBlockBytes));
    if (buffer_credits(e) < blocks) return false;
    f.type = kEager;
    f.last = count == m.data.size();
    if (!f.last) {
      int slot = -1;
      for (int s = 0; s < kEagerSlots && slot < 0; ++s)
        if (slot_free(e, s)) slot = s;
      if (slot < 0) return false;
      m.slot = slot;
      f.slot = slot;
      slot_taken_bit_[size_t(e)][size_t(slot)] = (slot_vector_[size_t(e)] >> slot) & 1;
    }
    f.payload.assign(m.data.begin(), m.data.begin() + count);
    m.next_offset = count;
    m.last_sent_ps = now_ps;
  }
  queue.pop_front();
  message_sent_[size_t(e)] = uint16_t(message_sent_[size_t(e)] + 1);
  send_frame(f, m.data);
  if (f.type == kEager && !f.last) open.push_back(m);
  return true;
}

// An endpoint that cannot send now is dropped from the draw, and the draw repeated.
bool NetworkPeer::send_random() {
  std::vector<int> holding;
  for (int e = 0; e < kEndpoints; ++e)
    if (!queues_[size_t(e)].empty() || !open_[size_t(e)].empty()) holding.push_back(e);
  while (!holding.empty()) {
    size_t pick = size_t(order_random_() % holding.size());
    if (try_send(holding[pick])) return true;
    holding.erase(holding.begin() + long(pick));
  }
  return false;
}

void NetworkPeer::queue_response(const Job &job, uint32_t offset, uint32_t bytes, bool stray) {
  NetFrame f;
  f.type = kGetResp;
  f.get_tag = job.tag;
  f.offset = offset;
  const Bytes &data = rendezvous_data_[job.sender_handle];
  f.payload.assign(data.begin() + offset, data.begin() + offset + bytes);
  SentResponse sent;
  sent.tag = job.tag;
  sent.sender_handle = job.sender_handle;
  sent.offset = offset;
  sent.bytes = bytes;
  sent.stray = stray;
  unreceived_.push_back(sent);
  send_frame(f, Bytes());
}

// Jobs take turns, one response each, so the gets of different transfers
// interleave.
bool NetworkPeer::send_response() {
  if (responses_held_ || now_ps < next_response_ps_) return false;
  for (int i = 0; i < int(jobs_.size()); ++i) {
    int slot = (next_job_ + i) % int(jobs_.size());
    Job &job = jobs_[size_t(slot)];
    if (!job.active) continue;
    uint32_t bytes = std::min<uint32_t>(job.bytes, job.end - job.next_offset);
    queue_response(job, job.next_offset, bytes, false);
    job.next_offset += bytes;
    if (job.next_offset >= job.end) job.active = false;
    next_job_ = (slot + 1) % int(jobs_.size());
    if (response_gap_ps_) next_response_ps_ = now_ps + gap_random_() % (response_gap_ps_ + 1);
    return true;
  }
  return false;
}

void NetworkPeer::pump() {
  if (!link_.up() || link_.queued_frames() > 0) return;

  // A revoked pool is released once the last fragment of every open message
  // has gone to the link, since nothing may follow the release.
  bool release = false;
  for (int e = 0; e < kEndpoints; ++e) {
    if (!revoked_[size_t(e)] || released_[size_t(e)] || !open_[size_t(e)].empty()) continue;
    uint64_t &due = release_due_[size_t(e)];
    if (!due) due = link_.cycle() + uint64_t(release_delay_);
    if (link_.cycle() < due) continue;
    due = 0;
    released_[size_t(e)] = true;
    release = true;
  }
  if (release) report_credits();

  response_turn_ = !response_turn_;
  if (response_turn_ && send_response()) return;
  if (random_order_) {
    if (!send_random() && !response_turn_) send_response();
    return;
  }
  for (int i = 0; i < kEndpoints; ++i) {
    int e = (next_endpoint_ + i) % kEndpoints;
    if (try_send(e)) {
      next_endpoint_ = (e + 1) % kEndpoints;
      return;
    }
  }
  if (!response_turn_) send_response();
}

// FRAMES FROM THE ENGINE

void NetworkPeer::on_frame(int type, const Words &header, const Words &) {
  std::string error;
  if (type == kGetReq) {
    GetReq r;
    if (!parse_get_req(header, r, error)) {
      scoreboard_.error(error);
      return;
    }
    on_get_req(r);
    return;
  }
  if (type == kFin) {
    Fin f;
    if (!parse_fin(header, f, error)) {
      scoreboard_.error(error);
      return;
    }
    ++fins;
    if (link_.trace)
      printf("%.3f us: FIN sender %u status %d bytes %u\n", double(now_ps) / 1e6, f.sender_handle, f.status, f.bytes);
    scoreboard_.fin(f);
    return;
  }
  scoreboard_.error(std::string("network peer received a ") + type_name(type));
}

// GETS

// Every core reset toggles the reset generation, whether a GET_REQ came since
// the last one or not. A pin reset leaves it unknown.
void NetworkPeer::core_reset(bool pin) {
  if (pin)
    expected_generation_ = -1;
  else if (generation_ >= 0)
    expected_generation_ = 1 - generation_;
  else if (expected_generation_ >= 0)
    expected_generation_ = 1 - expected_generation_;
  generation_ = -1;
}

void NetworkPeer::on_get_req(const GetReq &r) {
  ++get_requests;
  char text[200];
  if (link_.trace)
    printf("%.3f us: GET_REQ sender %u offset %u length %u tag 0x%04x\n", double(now_ps) / 1e6, r.sender_handle, r.offset,
           r.length, r.tag);

  // RESET GENERATION
  int generation = get_tag_generation(r.tag);
  if (generation_ < 0 && expected_generation_ >= 0 && generation != expected_generation_) {
    snprintf(text, sizeof text, "GET_REQ tag 0x%04x after a core reset carries reset generation %d, not %d", r.tag,
             generation, expected_generation_);
    scoreboard_.error(text);
  } else if (generation_ >= 0 && generation != generation_) {
    snprintf(text, sizeof text, "GET_REQ tag 0x%04x changes the reset generation without a core reset", r.tag);
    scoreboard_.error(text);
  }
  generation_ = generation;

  // EPOCH REUSE
  // A response of another get with this tag may still reach the engine.
  const GetWindow *known = scoreboard_.model.get_of(r.sender_handle, r.offset);
  uint32_t begin = known ? known->offset : r.offset;
  uint32_t end = known ? known->offset + known->length : r.offset + r.length;
  std::deque<SentResponse> held = unreceived_;
  if (plant_tag) {
    SentResponse other;
    other.tag = r.tag;
    other.sender_handle = r.sender_handle + 1;
    held.push_back(other);
    plant_tag = false;
  }
  for (const SentResponse &old : held) {
    bool same_get = old.sender_handle == r.sender_handle && old.offset >= begin && old.offset < end;
    if (old.tag == r.tag && !same_get) {
      snprintf(text, sizeof text,
               "GET_REQ sender %u offset %u reuses tag 0x%04x while a response of sender %u offset %u carrying it "
               "is not yet received",
               r.sender_handle, r.offset, r.tag, old.sender_handle, old.offset);
      scoreboard_.error(text);
      break;
    }
  }

  scoreboard_.get_req(r);
  auto data = rendezvous_data_.find(r.sender_handle);
  if (data == rendezvous_data_.end() || r.offset + r.length > data->second.size() || r.length == 0) {
    scoreboard_.error("GET_REQ outside the message of sender handle " + std::to_string(r.sender_handle));
    return;
  }

  Job &job = jobs_[size_t(get_tag_slot(r.tag))];
  if (job.active) ++jobs_replaced;
  if (job.active && job.sender_handle == r.sender_handle) ++rerequests;
  job.active = true;
  job.tag = r.tag;
  job.sender_handle = r.sender_handle;
  job.next_offset = r.offset;
  job.end = r.offset + r.length;
  job.bytes = kMaxFragmentBytes;
  if (!response_sizes_.empty()) {
    job.bytes = response_sizes_[next_response_size_];
    next_response_size_ = std::min(next_response_size_ + 1, response_sizes_.size() - 1);
  }
  newest_job_ = get_tag_slot(r.tag);
}

// STRAY FRAMES

// One response of the newest job at any offset, which leaves the job as it is.
bool NetworkPeer::stray_response(uint32_t offset, uint32_t bytes) {
  if (newest_job_ < 0 || !jobs_[size_t(newest_job_)].active) return false;
  const Job &job = jobs_[size_t(newest_job_)];
  if (offset + bytes > rendezvous_data_[job.sender_handle].size()) return false;
  queue_response(job, offset, bytes, true);
  return true;
}

void NetworkPeer::stray_cont(int endpoint, int slot, uint32_t offset, uint32_t bytes) {
  NetFrame f;
  f.type = kEagerCont;
  f.endpoint = endpoint;
  f.slot = slot;
  f.last = false;
  f.offset = offset;
  f.payload.assign(bytes, 0x5A);
  scoreboard_.model.expect_stray_cont(endpoint);
  send_frame(f, Bytes());
}

// Whether the engine has received every byte of [begin, end) in responses
// carrying this tag. It drops a response with any other tag.
bool NetworkPeer::covered(uint32_t sender_handle, uint16_t tag, uint32_t begin, uint32_t end) const {
  auto received = received_.find(sender_handle);
  if (received == received_.end()) return begin >= end;
  std::map<uint32_t, uint32_t> ranges;
  for (const SentResponse &r : received->second) {
    if (r.tag != tag) continue;
    uint32_t &range_end = ranges[r.offset];
    range_end = std::max(range_end, r.offset + r.bytes);
  }
  for (const auto &range : ranges) {
    if (range.first > begin) break;
    if (range.second > begin) begin = range.second;
  }
  return begin >= end;
}

// After a retrain the engine asks again, exactly once, for the rest of every
// get whose request reached us before the retrain and that it had not received
// in full by then, whether or not the responses were lost. Responses waiting in
// our replay buffer arrive only after it has decided. Bytes before the latest
// request of a get were accepted when it was sent.
void NetworkPeer::on_resume() {
  for (const auto &entry : scoreboard_.model.transfers()) {
    for (const GetWindow &g : entry.second.gets) {
      if (plant_owed && g.landed >= g.length) {
        plant_owed = false;
        scoreboard_.model.require_rerequest(entry.first, g.offset);
        continue;
      }
      if (g.owed || g.landed >= g.length) continue;
      if (!covered(entry.first, g.latest_tag, g.latest_offset, g.offset + g.length)) {
        if (link_.trace) printf("get of sender %u at %u owes a re-request\n", entry.first, g.offset);
        scoreboard_.model.require_rerequest(entry.first, g.offset);
        scoreboard_.count("rerequests.owed");
      }
    }
  }
}

}  // namespace tme
