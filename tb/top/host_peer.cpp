#include "host_peer.h"

#include <algorithm>

#include "scoreboard.h"

namespace tme {

HostPeer::HostPeer(LinkPeer &link, Scoreboard &scoreboard) : link_(link), scoreboard_(scoreboard) {
  partition_.fill(kUnitEntries / 2);
  grant_limit_.fill(kUnitEntries / 2);
  on_flush();
  link_.on_frame = [this](int type, const Words &header, const Words &payload) { on_frame(type, header, payload); };
  link_.on_credit = [this](const CreditWord &credit) { on_credit(credit); };
  link_.on_hint = [this](int hint) { on_hint(hint); };
  link_.on_flush = [this]() { on_flush(); };
  link_.on_first_send = [this](int type, const Words &, const Words &) {
    if (type == kCtrl) return;
    if (in_link_.empty()) {
      scoreboard_.error("host link sent a frame the host peer did not queue");
      return;
    }
    Outgoing out = in_link_.front();
    in_link_.pop_front();
    switch (out.type) {
      case kPost:
        scoreboard_.host_post(out.post);
        break;
      case kCancel:
        scoreboard_.host_cancel(out.cancel);
        break;
      case kUbufAdd:
        scoreboard_.host_ubuf(out.ubuf);
        break;
      default:
        scoreboard_.host_reg(out.reg, out.expect);
        break;
    }
  };
}

void HostPeer::enqueue(Outgoing out) {
  out.order = next_order_++;
  out.queued_ps = now_ps;
  if (out.endpoint < 0)
    control_queue_.push_back(out);
  else
    endpoint_queues_[size_t(out.endpoint)].push_back(out);
}

void HostPeer::post(const Post &post) {
  Outgoing out;
  out.type = kPost;
  out.endpoint = post.endpoint;
  out.header = post_header_words(post);
  out.post = post;
  enqueue(out);
}

void HostPeer::cancel(const Cancel &cancel) {
  Outgoing out;
  out.type = kCancel;
  out.endpoint = cancel.endpoint;
  out.header = cancel_header_words(cancel);
  out.cancel = cancel;
  enqueue(out);
}

void HostPeer::ubuf_add(const UbufAdd &add) {
  Outgoing out;
  out.type = kUbufAdd;
  out.header = ubuf_header_words(add);
  out.payload = ubuf_payload_words(add);
  out.ubuf = add;
  ubufs_given_[size_t(add.endpoint)] += add.addresses.size();
  for (uint64_t address : add.addresses) ubuf_owner_[address] = add.endpoint;
  enqueue(out);
}

void HostPeer::reg_access(const RegAccess &access, const RegExpect &expect) {
  Outgoing out;
  out.type = access.write ? kRegWr : kRegRd;
  out.header = reg_header_words(access);
  out.reg = access;
  out.expect = expect;
  enqueue(out);
}

uint64_t HostPeer::new_ubuf_address(int endpoint) {
  return 0x400000000000ull | (uint64_t(endpoint) << 36) | (ubuf_serial_[size_t(endpoint)]++ << 16);
}

bool HostPeer::idle() const {
  if (queued() != 0 || link_.queued_frames() != 0 || link_.unacknowledged() != 0) return false;
  for (int e = 0; e < kEndpoints; ++e)
    if (((auto_ubuf_mask_ >> e) & 1) && ubufs_given_[size_t(e)] - ubufs_seen_[size_t(e)] <= uint64_t(kRingSize - 8))
      return false;
  return true;
}

size_t HostPeer::queued() const {
  size_t count = control_queue_.size();
  for (const auto &queue : endpoint_queues_) count += queue.size();
  return count;
}

int HostPeer::queue_credits(int e) const { return int16_t(uint16_t(queue_granted_[size_t(e)] - queue_sent_[size_t(e)])); }
int HostPeer::posted_credits(int e) const {
  return int16_t(uint16_t(posted_granted_[size_t(e)] - posted_sent_[size_t(e)]));
}
int HostPeer::control_credits() const { return int16_t(uint16_t(control_granted_ - control_sent_)); }

std::string HostPeer::end_checks(const std::array<int, kEndpoints> &posted_held) {
  std::string problems;
  for (int e = 0; e < kEndpoints; ++e) {
    std::string where = "host endpoint " + std::to_string(e) + ": ";
    if (queue_credits(e) != kHostQueueCredits)
      problems += where + "queue credits " + std::to_string(queue_credits(e)) + " of 8 after quiet\n";
    if (posted_credits(e) != partition_[size_t(e)] - posted_held[size_t(e)])
      problems += where + "posted credits " + std::to_string(posted_credits(e)) + ", expected " +
                  std::to_string(partition_[size_t(e)] - posted_held[size_t(e)]) + "\n";
  }
  if (control_credits() != kHostControlCredits)
    problems += "host control credits " + std::to_string(control_credits()) + " of 16 after quiet\n";
  return problems;
}

// CREDITS

// A split change reaches the posted pool some time after the register write,
// so grants up to the old size stay legal until the first grant within the new.
void HostPeer::set_partition(int endpoint, int size) {
  size_t e = size_t(endpoint);
  grant_limit_[e] = std::max(grant_limit_[e], size);
  partition_[e] = size;
}

void HostPeer::on_flush() {
  grant_limit_ = partition_;
  queue_granted_.fill(kHostQueueCredits);
  queue_sent_.fill(0);
  for (auto &times : queue_sent_ps_) times.clear();
  for (int e = 0; e < kEndpoints; ++e) posted_granted_[size_t(e)] = uint16_t(partition_[size_t(e)]);
  posted_sent_.fill(0);
  control_granted_ = kHostControlCredits;
  control_sent_ = 0;
  ubufs_given_.fill(0);
  ubufs_seen_.fill(0);

  // Frames handed to the link but never sent go back to the head of their queues.
  link_.clear_queue();
  while (!in_link_.empty()) {
    Outgoing out = in_link_.back();
    in_link_.pop_back();
    if (out.endpoint < 0)
      control_queue_.push_front(out);
    else
      endpoint_queues_[size_t(out.endpoint)].push_front(out);
  }

  // Buffers still queued will reach the new rings, so they count against them.
  for (const Outgoing &out : control_queue_)
    if (out.type == kUbufAdd) ubufs_given_[size_t(out.ubuf.endpoint)] += out.ubuf.addresses.size();
}

// Reports that arrive between a core reset and the flush were sent before the
// reset, and the flush sets every pool back to full.
void HostPeer::on_credit(const CreditWord &c) {
  if (scoreboard_.in_reset()) return;
  int e = c.pool & 15;
  if (c.pool < 0x10) {
    queue_returned(e, c.count);
  } else if (c.pool < 0x20) {
    posted_granted_[size_t(e)] = c.count;
    if (posted_credits(e) <= partition_[size_t(e)]) grant_limit_[size_t(e)] = partition_[size_t(e)];
    if (posted_credits(e) > grant_limit_[size_t(e)])
      scoreboard_.error("posted pool of endpoint " + std::to_string(e) + " grants " +
                        std::to_string(posted_credits(e)) + ", partition " + std::to_string(partition_[size_t(e)]));
  } else if (c.pool == 0x20) {
    control_granted_ = c.count;
    if (control_credits() > kHostControlCredits)
      scoreboard_.error("control pool grants " + std::to_string(control_credits()));
  } else {
    scoreboard_.error("host credit word for unknown pool " + std::to_string(c.pool));
  }
}

// A hint gives the two low bits of a queue pool's count. The difference to ours is at
// most what the engine has returned since, so adding it never grants too much.
void HostPeer::on_hint(int hint) {
  if (scoreboard_.in_reset()) return;
  int e = (hint >> 2) & 15;
  queue_returned(e, uint16_t(queue_granted_[size_t(e)] + ((hint - queue_granted_[size_t(e)]) & 3)));
}

void HostPeer::queue_returned(int e, uint16_t count) {
  uint16_t returned = uint16_t(count - queue_granted_[size_t(e)]);
  auto &times = queue_sent_ps_[size_t(e)];
  for (uint16_t i = 0; i < returned && returned <= kHostQueueCredits && !times.empty(); ++i) {
    queue_round_trip.add(now_ps - times.front());
    times.pop_front();
  }
  queue_granted_[size_t(e)] = count;
  if (queue_credits(e) > kHostQueueCredits)
    scoreboard_.error("queue pool of endpoint " + std::to_string(e) + " grants " + std::to_string(queue_credits(e)));
}

// SENDING

void HostPeer::refill() {
  for (int e = 0; e < kEndpoints; ++e) {
    if (!((auto_ubuf_mask_ >> e) & 1)) continue;
    if (ubufs_given_[size_t(e)] - ubufs_seen_[size_t(e)] > uint64_t(kRingSize - 8)) continue;
    UbufAdd add;
    add.endpoint = e;
    add.size = auto_ubuf_size_;
    for (int i = 0; i < 8; ++i) add.addresses.push_back(new_ubuf_address(e));
    ubuf_add(add);
  }
}

void HostPeer::pump() {
  if (!link_.up() || link_.queued_frames() > 0) return;
  if (control_queue_.empty()) refill();

  // The oldest frame whose pools have room goes next. Posts keep their order,
  // but a cancel may pass posts held back for posted-entry credits, as long as
  // it does not cancel one of them.
  std::deque<Outgoing> *best = nullptr;
  size_t best_index = 0;
  if (!control_queue_.empty() && control_credits() > 0) best = &control_queue_;
  for (int e = 0; e < kEndpoints; ++e) {
    auto &queue = endpoint_queues_[size_t(e)];
    if (queue.empty() || queue_credits(e) < 1) continue;
    size_t index = 0;
    if (queue.front().type == kPost && posted_credits(e) < 1) {
      while (index < queue.size() && queue[index].type == kPost) ++index;
      if (index == queue.size()) continue;
      bool own_post_held = false;
      for (size_t i = 0; i < index; ++i) own_post_held |= queue[i].post.handle == queue[index].cancel.handle;
      if (own_post_held) continue;
    }
    if (!best || queue[index].order < (*best)[best_index].order) {
      best = &queue;
      best_index = index;
    }
  }
  if (!best) return;
  Outgoing out = (*best)[best_index];
  best->erase(best->begin() + long(best_index));
  if (out.endpoint < 0) {
    ++control_sent_;
  } else {
    ++queue_sent_[size_t(out.endpoint)];
    queue_sent_ps_[size_t(out.endpoint)].push_back(now_ps);
    if (out.type == kPost) ++posted_sent_[size_t(out.endpoint)];
  }
  credit_wait.add(now_ps - out.queued_ps);
  in_link_.push_back(out);
  link_.queue_frame(out.type, out.header, out.payload);
}

// FRAMES FROM THE ENGINE

void HostPeer::on_frame(int type, const Words &body, const Words &) {
  std::string error;
  if (type == kLand) {
    Land land;
    if (!parse_land(body, land, error)) {
      scoreboard_.error("host link: " + error);
      return;
    }
    if (land.unexpected) {
      auto owner = ubuf_owner_.find(land.address);
      if (owner != ubuf_owner_.end()) ++ubufs_seen_[size_t(owner->second)];
    }
    scoreboard_.host_land(land);
    if (on_land) on_land(land);
    return;
  }
  if (type == kComplete) {
    std::vector<Record> records;
    if (!parse_complete(body, records, error)) {
      scoreboard_.error("host link: " + error);
      return;
    }
    for (const Record &record : records) {
      scoreboard_.host_record(record);
      if (on_record) on_record(record);
    }
    return;
  }
  if (type == kRegData) {
    RegData data;
    if (!parse_reg_data(body, data, error)) {
      scoreboard_.error("host link: " + error);
      return;
    }
    scoreboard_.host_reg_data(data);
    return;
  }
  scoreboard_.error(std::string("host peer received a ") + type_name(type));
}

}  // namespace tme
