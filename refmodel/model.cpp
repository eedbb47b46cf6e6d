#include "model.h"

#include <algorithm>
#include <cstdio>

namespace tme {

namespace {

bool fits(const Key &message, const Key &receive, bool any_source, bool any_tag) {
  return message.communicator == receive.communicator && (any_source || message.source == receive.source) &&
         (any_tag || message.tag == receive.tag);
}

std::string op_text(const char *what, int endpoint, const Key &key) {
  return std::string(what) + " ep " + std::to_string(endpoint) + " " + key_text(key);
}

Bytes slice(const Bytes &bytes, size_t first, size_t count) {
  Bytes part;
  for (size_t i = first; i < first + count && i < bytes.size(); ++i) part.push_back(bytes[i]);
  return part;
}

}  // namespace

// COMPARISON

std::string expect_text(const Expect &e) {
  std::string text = e.kind == Expect::kLandItem ? land_text(e.land) : record_text(e.record);
  if (e.loose & kLooseCompletion) text = "any completion of handle " + std::to_string(e.record.handle);
  if (!e.origin.empty()) text += " [from " + e.origin + "]";
  return text;
}

std::string compare_land(const Expect &e, const Land &seen) {
  const Land &want = e.land;
  std::string diff;
  if (e.loose & kLooseCompletion) {
    if (!seen.complete || seen.unexpected || seen.bytes != 0 || seen.endpoint != e.record.endpoint ||
        seen.handle != e.record.handle)
      diff = "not a completing LAND of no bytes for handle " + std::to_string(e.record.handle);
    return diff;
  }
  auto field = [&](const char *name, unsigned long long expected, unsigned long long got) {
    if (expected == got) return;
    char text[120];
    snprintf(text, sizeof text, "%s%s expected %llu seen %llu", diff.empty() ? "" : ", ", name, expected, got);
    diff += text;
  };
  field("complete", want.complete, seen.complete);
  if (!(e.loose & kLooseUnexpected)) field("unexpected", want.unexpected, seen.unexpected);
  if (!(e.loose & kLooseTruncated)) field("truncated", want.truncated, seen.truncated);
  if (!(e.loose & kLooseHasTag)) field("has_tag", want.has_tag, seen.has_tag);
  if (seen.has_tag && (want.has_tag || (e.loose & kLooseHasTag))) field("tag", want.tag, seen.tag);
  field("endpoint", want.endpoint, seen.endpoint);
  field("bytes", want.bytes, seen.bytes);
  field(want.unexpected ? "ring index" : "handle", want.handle, seen.handle);
  if (!(e.loose & kLooseSource)) field("source", want.source, seen.source);
  field("address", want.address, seen.address);
  if (!(e.loose & kLooseWord4)) field(want.unexpected ? "l4 tag" : "l4 length", want.word4, seen.word4);
  if (want.payload != seen.payload) {
    size_t at = 0;
    while (at < want.payload.size() && at < seen.payload.size() && want.payload[at] == seen.payload[at]) ++at;
    diff += std::string(diff.empty() ? "" : ", ") + "payload differs from byte " + std::to_string(at);
  }
  return diff;
}

std::string compare_record(const Expect &e, const Record &seen) {
  const Record &want = e.record;
  std::string diff;
  auto field = [&](const char *name, unsigned long long expected, unsigned long long got) {
    if (expected == got) return;
    char text[120];
    snprintf(text, sizeof text, "%s%s expected %llu seen %llu", diff.empty() ? "" : ", ", name, expected, got);
    diff += text;
  };
  if (e.loose & kLooseCompletion) {
    field("endpoint", want.endpoint, seen.endpoint);
    field("handle", want.handle, seen.handle);
    if (seen.status == kCancelled || seen.status == kNotCancelled) diff += " (a cancel record)";
    return diff;
  }
  field("status", want.status, seen.status);
  field("from_ubuf", want.from_ubuf, seen.from_ubuf);
  field("endpoint", want.endpoint, seen.endpoint);
  if (want.from_ubuf) field("ring index", want.ring_index, seen.ring_index);
  field("handle", want.handle, seen.handle);
  field("length", want.length, seen.length);
  return diff;
}

// MODEL

Model::Model() {}

int Model::open_slots(int endpoint) const {
  int open = 0;
  for (const Slot &slot : endpoints_[size_t(endpoint)].slots) open += slot.state != Slot::kFree;
  return open;
}

bool Model::empty(int endpoint) const {
  const Endpoint &ep = endpoints_[size_t(endpoint)];
  return ep.posted.empty() && ep.unexpected.empty() && ep.stalled.empty() && open_slots(endpoint) == 0;
}

std::vector<std::string> Model::take_errors_from(size_t first) {
  std::vector<std::string> taken;
  if (first < errors_.size()) {
    taken.assign(errors_.begin() + long(first), errors_.end());
    errors_.resize(first);
  }
  return taken;
}

void Model::core_reset() {
  for (Endpoint &ep : endpoints_) ep = Endpoint();
  for (auto &stream : streams_) stream.clear();
  transfers_.clear();
  threshold_ = 4096;
  reported_.clear();
  stray_conts_.fill(0);
  for (auto &list : outcomes) list.clear();
}

void Model::clear_rings() {
  for (Endpoint &ep : endpoints_) {
    ep.ring.clear();
    ep.ring_pushed = 0;
  }
}

void Model::network(const NetFrame &frame, const Bytes &data) {
  Operation op;
  op.kind = Operation::kNet;
  op.net = frame;
  op.data = data;
  apply(frame.endpoint, op);
}

void Model::post(const Post &post) {
  Operation op;
  op.kind = Operation::kPost;
  op.post = post;
  apply(post.endpoint, op);
}

void Model::cancel(const Cancel &cancel) {
  Operation op;
  op.kind = Operation::kCancel;
  op.cancel = cancel;
  apply(cancel.endpoint, op);
}

void Model::ubuf_add(const UbufAdd &add) {
  Endpoint &ep = endpoints_[size_t(add.endpoint)];
  for (uint64_t address : add.addresses) {
    Ubuf ubuf;
    ubuf.address = address;
    ubuf.size = add.size;
    ubuf.ring_index = int(ep.ring_pushed % kRingSize);
    ++ep.ring_pushed;
    ep.ring.push_back(ubuf);
  }
  if (ep.ring.size() > size_t(kRingSize)) error("ring of endpoint " + std::to_string(add.endpoint) + " overfilled");

  // Replay the operations held back for a buffer, in order.
  while (!ep.stalled.empty() && !needs_ubuf(add.endpoint, ep.stalled.front())) {
    Operation op = ep.stalled.front();
    ep.stalled.pop_front();
    switch (op.kind) {
      case Operation::kNet:
        if (op.net.type == kEager)
          eager_first(add.endpoint, op.net);
        else if (op.net.type == kEagerCont)
          eager_cont(add.endpoint, op.net);
        else
          rts(add.endpoint, op.net, op.data);
        break;
      case Operation::kPost:
        do_post(add.endpoint, op.post);
        break;
      case Operation::kCancel:
        do_cancel(add.endpoint, op.cancel);
        break;
    }
  }
}

// An unexpected first fragment needs a buffer from the ring. The protocol
// engine skips the endpoint until one arrives, so every later operation of
// the endpoint waits behind it.
bool Model::needs_ubuf(int endpoint, const Operation &op) const {
  if (op.kind != Operation::kNet || op.net.type != kEager) return false;
  const Endpoint &ep = endpoints_[size_t(endpoint)];
  if (!ep.ring.empty()) return false;
  for (const Receive &receive : ep.posted)
    if (fits(op.net.key, receive.key, receive.any_source, receive.any_tag)) return false;
  return true;
}

void Model::apply(int endpoint, const Operation &op) {
  if (endpoint < 0 || endpoint >= kEndpoints) {
    error("operation for endpoint " + std::to_string(endpoint));
    return;
  }
  ++counts_[size_t(endpoint)].operations;
  Endpoint &ep = endpoints_[size_t(endpoint)];
  if (!ep.stalled.empty() || needs_ubuf(endpoint, op)) {
    ep.stalled.push_back(op);
    return;
  }
  switch (op.kind) {
    case Operation::kNet:
      if (op.net.type == kEager)
        eager_first(endpoint, op.net);
      else if (op.net.type == kEagerCont)
        eager_cont(endpoint, op.net);
      else if (op.net.type == kRts)
        rts(endpoint, op.net, op.data);
      else
        error(std::string("model given a ") + type_name(op.net.type));
      break;
    case Operation::kPost:
      do_post(endpoint, op.post);
      break;
    case Operation::kCancel:
      do_cancel(endpoint, op.cancel);
      break;
  }
}

std::list<Model::Receive>::iterator Model::find_receive(Endpoint &ep, const Key &key) {
  for (auto it = ep.posted.begin(); it != ep.posted.end(); ++it)
    if (fits(key, it->key, it->any_source, it->any_tag)) return it;
  return ep.posted.end();
}

void Model::push_record(int endpoint, const Record &record, const std::string &origin) {
  if (record.status == kTruncated) ++counts_[size_t(endpoint)].truncations;
  Expect e;
  e.kind = Expect::kRecordItem;
  e.record = record;
  e.origin = origin;
  streams_[size_t(endpoint)].push_back(e);
}

// HEADERS

void Model::eager_first(int endpoint, const NetFrame &f) {
  Endpoint &ep = endpoints_[size_t(endpoint)];
  EndpointCounts &counts = counts_[size_t(endpoint)];
  std::string origin = op_text("EAGER", endpoint, f.key);
  if (!f.last && ep.slots[size_t(f.slot)].state != Slot::kFree)
    error(origin + " on slot " + std::to_string(f.slot) + " still open");

  // A message above the threshold is an error. It is matched or stored as
  // usual, but only an unexpected first fragment lands.
  bool above = f.message_length > threshold_;
  if (above) {
    ++counts.threshold_errors;
    ErrorReport report;
    report.code = kErrorThreshold;
    report.endpoint = endpoint;
    report.fields_known = true;
    report.field0 = f.message_length;
    report.field1 = f.key.tag;
    report_error(report);
  }

  auto it = find_receive(ep, f.key);
  if (it != ep.posted.end() && above) {
    Record record;
    record.status = kError;
    record.endpoint = endpoint;
    record.handle = it->handle;
    record.length = f.message_length;
    ep.posted.erase(it);
    ++counts.matched;
    ++counts.message_credits_returned;
    ++counts.posted_credits_returned;
    result(endpoint, 0, 0, record.handle);
    push_record(endpoint, record, origin + " above the threshold");
    if (!f.last) {
      ep.slots[size_t(f.slot)] = Slot();
      ep.slots[size_t(f.slot)].state = Slot::kDiscard;
    }
    return;
  }
  if (it != ep.posted.end()) {
    Slot delivery;
    delivery.state = Slot::kToReceive;
    delivery.receive = *it;
    delivery.key = f.key;
    delivery.message_length = f.message_length;
    result(endpoint, 0, 0, it->handle);
    ep.posted.erase(it);
    ++counts.matched;
    ++counts.message_credits_returned;
    ++counts.posted_credits_returned;
    land_to_receive(endpoint, delivery, 0, f.payload, f.last, origin);
    if (!f.last) ep.slots[size_t(f.slot)] = delivery;
    return;
  }

  Unexpected message;
  message.id = next_unexpected_id_++;
  message.key = f.key;
  message.message_length = f.message_length;
  ++counts.stored;
  Ubuf ubuf = ep.ring.front();
  ep.ring.pop_front();
  message.ubuf_address = ubuf.address;
  message.ubuf_size = ubuf.size;
  message.ring_index = ubuf.ring_index;
  message.done = f.last;
  message.above_threshold = above;
  result(endpoint, 0, 1, 0);
  ++counts.unexpected_landings;
  land_to_ubuf(endpoint, message, 0, f.payload, true, origin);
  if (!f.last) {
    Slot &slot = ep.slots[size_t(f.slot)];
    slot = Slot();
    slot.state = above ? Slot::kDiscard : Slot::kToUbuf;
    slot.unexpected_id = message.id;
  }
  ep.unexpected.push_back(message);
}

void Model::eager_cont(int endpoint, const NetFrame &f) {
  Endpoint &ep = endpoints_[size_t(endpoint)];
  Slot &slot = ep.slots[size_t(f.slot)];
  std::string origin = "EAGER_CONT ep " + std::to_string(endpoint) + " slot " + std::to_string(f.slot) +
                       " offset " + std::to_string(f.offset);
  if (slot.state == Slot::kFree) {
    if (stray_conts_[size_t(endpoint)] == 0) {
      error(origin + " on a free slot");
      return;
    }
    --stray_conts_[size_t(endpoint)];
    result(endpoint, 2, 6, 0);
    ErrorReport report;
    report.code = kErrorProtocol;
    report.endpoint = endpoint;
    report_error(report);
    return;
  }
  result(endpoint, 2, 6, 0);
  if (slot.state == Slot::kDiscard) {
    // Fragments of a message above the threshold are dropped.
  } else if (slot.state == Slot::kToReceive) {
    land_to_receive(endpoint, slot, f.offset, f.payload, f.last, origin);
  } else {
    auto it = std::find_if(ep.unexpected.begin(), ep.unexpected.end(),
                           [&](const Unexpected &u) { return u.id == slot.unexpected_id; });
    if (it == ep.unexpected.end()) {
      error(origin + " for an unexpected entry that is gone");
      return;
    }
    land_to_ubuf(endpoint, *it, f.offset, f.payload, false, origin);
    if (f.last) it->done = true;
  }
  if (f.last) {
    slot = Slot();
    ++counts_[size_t(endpoint)].slots_returned;
  }
}

void Model::abandon_slot(int endpoint, int slot_index) {
  Slot &slot = endpoints_[size_t(endpoint)].slots[size_t(slot_index)];
  std::string origin = "slot " + std::to_string(slot_index) + " of ep " + std::to_string(endpoint) +
                       " given up at the revoke";
  if (slot.state == Slot::kToReceive) {
    Expect e;
    e.kind = Expect::kRecordItem;
    e.loose = kLooseCompletion;
    e.origin = origin;
    e.record.endpoint = endpoint;
    e.record.handle = slot.receive.handle;
    e.record.length = slot.message_length;
    streams_[size_t(endpoint)].push_back(e);
  } else if (slot.state != Slot::kDiscard) {
    error(origin + " while it was not landing in a receive, which the model does not cover");
  }
  slot = Slot();
}

void Model::land_to_receive(int endpoint, Slot &d, uint32_t offset, const Bytes &payload, bool last,
                            const std::string &origin) {
  const Receive &r = d.receive;
  bool truncated = d.message_length > r.length;
  uint32_t land = offset < r.length ? std::min<uint32_t>(uint32_t(payload.size()), r.length - offset) : 0;
  bool separate = truncated || d.via_ubuf;
  if (land > 0 || (last && !separate)) {
    Expect e;
    e.origin = origin;
    Land &l = e.land;
    l.complete = last && !separate;
    l.unexpected = false;
    l.truncated = false;
    l.has_tag = l.complete && r.any_tag;
    l.endpoint = endpoint;
    l.bytes = int(land);
    l.handle = r.handle;
    l.source = d.key.source;
    l.address = r.address + offset;
    l.word4 = d.message_length;
    l.tag = d.key.tag;
    l.payload = slice(payload, 0, land);
    if (!l.complete) e.loose |= kLooseTruncated;
    if (!l.complete && r.any_tag) e.loose |= kLooseHasTag;
    streams_[size_t(endpoint)].push_back(e);
  }
  if (last && separate) {
    Record record;
    record.status = (truncated || d.clipped) ? kTruncated : kDone;
    record.from_ubuf = d.via_ubuf;
    record.endpoint = endpoint;
    record.ring_index = d.via_ubuf ? d.ring_index : 0;
    record.handle = r.handle;
    record.length = d.message_length;
    push_record(endpoint, record, origin);
  }
}

void Model::land_to_ubuf(int endpoint, Unexpected &m, uint32_t offset, const Bytes &payload, bool first,
                         const std::string &origin) {
  uint32_t land = offset < m.ubuf_size ? std::min<uint32_t>(uint32_t(payload.size()), m.ubuf_size - offset) : 0;
  if (land < payload.size()) m.clipped = true;
  if (land == 0 && !first) return;
  Expect e;
  e.origin = origin;
  Land &l = e.land;
  l.unexpected = true;
  l.endpoint = endpoint;
  l.bytes = int(land);
  l.handle = m.ring_index;
  l.source = m.key.source;
  l.address = m.ubuf_address + offset;
  l.word4 = m.key.tag;
  l.payload = slice(payload, 0, land);
  e.loose = kLooseTruncated;
  if (!first) e.loose |= kLooseSource | kLooseWord4 | kLooseUnexpected;
  streams_[size_t(endpoint)].push_back(e);
}

void Model::rts(int endpoint, const NetFrame &f, const Bytes &data) {
  Endpoint &ep = endpoints_[size_t(endpoint)];
  EndpointCounts &counts = counts_[size_t(endpoint)];
  auto it = find_receive(ep, f.key);
  if (it != ep.posted.end()) {
    Receive receive = *it;
    ep.posted.erase(it);
    ++counts.matched;
    ++counts.message_credits_returned;
    ++counts.posted_credits_returned;
    result(endpoint, 1, 0, receive.handle);
    start_transfer(endpoint, receive, f.key, f.message_length, f.sender_handle, data);
    return;
  }
  result(endpoint, 1, 1, 0);
  Unexpected message;
  message.id = next_unexpected_id_++;
  message.rts = true;
  ++counts.stored;
  message.key = f.key;
  message.message_length = f.message_length;
  message.sender_handle = f.sender_handle;
  message.data = data;
  message.done = true;
  ep.unexpected.push_back(message);
}

void Model::start_transfer(int endpoint, const Receive &receive, const Key &key, uint32_t message_length,
                           uint32_t sender_handle, const Bytes &data) {
  Transfer t;
  t.endpoint = endpoint;
  t.handle = receive.handle;
  t.sender_handle = sender_handle;
  t.key = key;
  t.any_tag = receive.any_tag;
  t.address = receive.address;
  t.buffer_length = receive.length;
  t.message_length = message_length;
  t.length = std::min(message_length, receive.length);
  t.truncated = message_length > receive.length;
  t.data = data;
  if (t.truncated && t.length > 0) ++counts_[size_t(endpoint)].truncations;
  if (data.size() < t.length) error("RTS data shorter than the message");
  if (t.length == 0) {
    Record record;
    record.status = t.truncated ? kTruncated : kDone;
    record.endpoint = endpoint;
    record.handle = receive.handle;
    record.length = message_length;
    push_record(endpoint, record, op_text("RTS", endpoint, key));
    t.landed_all = true;
  }
  transfers_[sender_handle] = t;
}

// HOST OPERATIONS

void Model::do_post(int endpoint, const Post &p) {
  Endpoint &ep = endpoints_[size_t(endpoint)];
  EndpointCounts &counts = counts_[size_t(endpoint)];
  std::string origin = op_text("POST", endpoint, p.key) + " handle " + std::to_string(p.handle);
  ++counts.posts;

  Receive receive;
  receive.handle = p.handle;
  receive.key = p.key;
  receive.any_source = p.any_source;
  receive.any_tag = p.any_tag;
  receive.address = p.address;
  receive.length = p.length;

  auto it = std::find_if(ep.unexpected.begin(), ep.unexpected.end(),
                         [&](const Unexpected &u) { return fits(u.key, p.key, p.any_source, p.any_tag); });
  if (it == ep.unexpected.end()) {
    result(endpoint, 3, 2, p.handle);
    ep.posted.push_back(receive);
    return;
  }
  result(endpoint, 3, 3, p.handle);

  Unexpected message = *it;
  ep.unexpected.erase(it);
  ++counts.matched;
  ++counts.message_credits_returned;
  ++counts.posted_credits_returned;
  if (message.rts) {
    start_transfer(endpoint, receive, message.key, message.message_length, message.sender_handle, message.data);
    return;
  }
  if (message.above_threshold) {
    Record record;
    record.status = kError;
    record.from_ubuf = true;
    record.endpoint = endpoint;
    record.ring_index = message.ring_index;
    record.handle = p.handle;
    record.length = message.message_length;
    push_record(endpoint, record, origin + " takes a message above the threshold");
    return;
  }
  if (message.done) {
    Record record;
    record.status = (message.message_length > p.length || message.clipped) ? kTruncated : kDone;
    record.from_ubuf = true;
    record.endpoint = endpoint;
    record.ring_index = message.ring_index;
    record.handle = p.handle;
    record.length = message.message_length;
    push_record(endpoint, record, origin);
    return;
  }

  // Open message: the rest of its fragments go to the user buffer.
  for (Slot &slot : ep.slots) {
    if (slot.state == Slot::kToUbuf && slot.unexpected_id == message.id) {
      slot.state = Slot::kToReceive;
      slot.receive = receive;
      slot.key = message.key;
      slot.message_length = message.message_length;
      slot.via_ubuf = true;
      slot.ring_index = message.ring_index;
      slot.clipped = message.clipped;
      return;
    }
  }
  error(origin + " took an open message without a slot");
}

void Model::do_cancel(int endpoint, const Cancel &c) {
  Endpoint &ep = endpoints_[size_t(endpoint)];
  Record record;
  record.endpoint = endpoint;
  record.handle = c.handle;
  record.length = 0;
  auto it = std::find_if(ep.posted.begin(), ep.posted.end(), [&](const Receive &r) {
    return r.handle == c.handle && r.any_source == c.any_source && r.any_tag == c.any_tag &&
           r.key.communicator == c.key.communicator && (c.any_source || r.key.source == c.key.source) &&
           (c.any_tag || r.key.tag == c.key.tag);
  });
  if (it != ep.posted.end()) {
    ep.posted.erase(it);
    ++counts_[size_t(endpoint)].posted_credits_returned;
    ++counts_[size_t(endpoint)].cancels_found;
    record.status = kCancelled;
    result(endpoint, 4, 4, c.handle);
  } else {
    ++counts_[size_t(endpoint)].cancels_not_found;
    record.status = kNotCancelled;
    result(endpoint, 4, 5, c.handle);
  }
  push_record(endpoint, record, op_text("CANCEL", endpoint, c.key) + " handle " + std::to_string(c.handle));
}

// RENDEZVOUS

Transfer *Model::transfer_by_sender(uint32_t sender_handle) {
  auto it = transfers_.find(sender_handle);
  return it == transfers_.end() ? nullptr : &it->second;
}

bool Model::is_transfer_handle(int endpoint, int handle) const {
  for (const auto &entry : transfers_) {
    const Transfer &t = entry.second;
    if (t.endpoint == endpoint && t.handle == handle && !t.landed_all) return true;
  }
  return false;
}

GetWindow *Model::get_of(uint32_t sender_handle, uint32_t offset) {
  Transfer *t = transfer_by_sender(sender_handle);
  if (!t) return nullptr;
  for (GetWindow &g : t->gets)
    if (offset >= g.offset && offset < g.offset + g.length) return &g;
  return nullptr;
}

void Model::require_rerequest(uint32_t sender_handle, uint32_t offset) {
  GetWindow *g = get_of(sender_handle, offset);
  if (!g) return;
  g->owed = true;
  g->requests = 1;
}

std::string Model::unmet_rerequests() const {
  std::string text;
  for (const auto &entry : transfers_)
    for (const GetWindow &g : entry.second.gets)
      if (g.owed)
        text += "get of sender " + std::to_string(entry.first) + " at offset " + std::to_string(g.offset) +
                " was open at a retrain and was never requested again\n";
  return text;
}

std::string Model::check_get_req(const GetReq &r) {
  Transfer *t = transfer_by_sender(r.sender_handle);
  char text[240];
  if (!t) {
    snprintf(text, sizeof text, "GET_REQ for sender handle %u with no matched RTS", r.sender_handle);
    return text;
  }
  uint32_t expected = std::min<uint32_t>(uint32_t(kGetBytes), t->length - std::min(t->length, t->next_get));
  if (r.offset == t->next_get && t->next_get < t->length) {
    if (r.length != expected) {
      snprintf(text, sizeof text, "GET_REQ sender %u offset %u length %u, expected length %u", r.sender_handle,
               r.offset, r.length, expected);
      return text;
    }
    GetWindow g;
    g.offset = r.offset;
    g.length = r.length;
    g.tag = r.tag;
    g.latest_tag = r.tag;
    g.latest_offset = r.offset;
    t->gets.push_back(g);
    t->next_get += r.length;
    ++counts_[size_t(t->endpoint)].gets;
    return "";
  }

  // Re-request after a retrain: the rest of one get, from a byte not yet landed,
  // on the get's own window slot and reset generation.
  for (GetWindow &g : t->gets) {
    uint32_t end = g.offset + g.length;
    if (r.offset >= g.offset && r.offset < end && r.offset + r.length == end) {
      if (r.offset < g.offset + g.landed) {
        snprintf(text, sizeof text, "GET_REQ sender %u re-requests from %u, but bytes up to %u have landed",
                 r.sender_handle, r.offset, g.offset + g.landed);
        return text;
      }
      if (g.requests <= 0) {
        snprintf(text, sizeof text, "GET_REQ sender %u offset %u length %u repeats a get with no retrain since",
                 r.sender_handle, r.offset, r.length);
        return text;
      }
      if (get_tag_slot(r.tag) != get_tag_slot(g.tag) || get_tag_generation(r.tag) != get_tag_generation(g.tag)) {
        snprintf(text, sizeof text, "GET_REQ sender %u offset %u tag 0x%04x re-requests a get sent with tag 0x%04x",
                 r.sender_handle, r.offset, r.tag, g.tag);
        return text;
      }
      --g.requests;
      g.owed = false;
      g.latest_tag = r.tag;
      g.latest_offset = r.offset;
      ++g.rerequests;
      ++counts_[size_t(t->endpoint)].rerequests;
      return "";
    }
  }
  snprintf(text, sizeof text, "GET_REQ sender %u offset %u length %u, expected offset %u length %u",
           r.sender_handle, r.offset, r.length, t->next_get, expected);
  return text;
}

// A transfer has one get open at a time, so its LANDs come in offset order.
std::string Model::check_get_land(const Land &l) {
  Transfer *t = nullptr;
  for (auto &entry : transfers_)
    if (entry.second.endpoint == l.endpoint && entry.second.handle == l.handle && !entry.second.landed_all)
      t = &entry.second;
  if (!t) return "LAND for handle " + std::to_string(l.handle) + " with no open transfer";

  uint64_t offset = l.address - t->address;
  uint32_t at = t->landed + plant_shift;
  plant_shift = 0;
  GetWindow *g = nullptr;
  for (GetWindow &window : t->gets)
    if (offset >= window.offset && offset < window.offset + window.length) g = &window;
  if (offset != at || !g) {
    std::string where = l.address < t->address ? "below the buffer" : "at offset " + std::to_string(offset);
    return "rendezvous " + land_text(l) + ": lands " + where + ", the next byte is at offset " + std::to_string(at) +
           (g ? "" : ", where no get has been asked for");
  }

  Expect e;
  e.land.complete = t->landed + uint32_t(l.bytes) == t->length;
  e.land.truncated = e.land.complete && t->truncated;
  e.land.has_tag = e.land.complete && t->any_tag;
  e.land.endpoint = t->endpoint;
  e.land.bytes = l.bytes;
  e.land.handle = t->handle;
  e.land.source = t->key.source;
  e.land.address = l.address;
  e.land.word4 = t->message_length;
  e.land.tag = t->key.tag;
  e.land.payload = slice(t->data, size_t(offset), size_t(l.bytes));
  if (!e.land.complete) e.loose |= kLooseTruncated;
  if (!e.land.complete && t->any_tag) e.loose |= kLooseHasTag;
  std::string diff = compare_land(e, l);
  if (l.bytes <= 0 || g->landed + uint32_t(l.bytes) > g->length) diff += " (landing runs past its get)";
  if (!diff.empty()) return "rendezvous " + land_text(l) + ": " + diff;
  g->landed += uint32_t(l.bytes);
  t->landed += uint32_t(l.bytes);
  if (t->landed == t->length) t->landed_all = true;
  return "";
}

std::string Model::check_fin(const Fin &f) {
  Transfer *t = transfer_by_sender(f.sender_handle);
  char text[200];
  if (!t) {
    snprintf(text, sizeof text, "FIN for sender handle %u with no matched RTS", f.sender_handle);
    return text;
  }
  if (t->fin_seen) {
    snprintf(text, sizeof text, "second FIN for sender handle %u", f.sender_handle);
    return text;
  }
  t->fin_seen = true;
  ++counts_[size_t(t->endpoint)].fins;
  int status = t->truncated ? kTruncated : kDone;
  if (f.status != status || f.bytes != t->length) {
    snprintf(text, sizeof text, "FIN sender %u status %s bytes %u, expected %s bytes %u", f.sender_handle,
             status_name(f.status), f.bytes, status_name(status), t->length);
    return text;
  }
  return "";
}

}  // namespace tme
