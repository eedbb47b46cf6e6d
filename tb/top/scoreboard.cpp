#include "scoreboard.h"

#include <algorithm>
#include <cstdio>

namespace tme {

namespace {

constexpr size_t kErrorsKept = 40;
constexpr int kOpPost = 3;
constexpr int kOpCancel = 4;
constexpr int kRegClear = 0x000C;
constexpr int kRegEpEnable = 0x0010;
constexpr int kRegEpEmpty = 0x0014;
constexpr int kRegThreshold = 0x0020;
constexpr int kRegTraceControl = 0x0380;

std::string time_text(uint64_t ps) {
  char text[32];
  snprintf(text, sizeof text, "%.3f us", double(ps) / 1e6);
  return text;
}

}  // namespace

void Scoreboard::error(const std::string &text) {
  if (suspended_) {
    count("errors.suspended");
    if (notes_.size() < kErrorsKept) notes_.push_back(time_text(now_ps) + ": " + text);
    return;
  }
  count("errors");
  if (errors_.size() < kErrorsKept) errors_.push_back(time_text(now_ps) + ": " + text);
}

// Port rules hold through every reset, so assertions are never suspended.
void Scoreboard::assertion(const std::string &text) {
  count("errors");
  count("assertions");
  if (errors_.size() < kErrorsKept) errors_.push_back(time_text(now_ps) + ": assertion: " + text);
}

long Scoreboard::counter(const std::string &name) const {
  auto it = counters_.find(name);
  return it == counters_.end() ? 0 : it->second;
}

// STIMULUS

void Scoreboard::net_sent(const NetFrame &frame, const Bytes &data) {
  NetPending pending;
  pending.frame = frame;
  pending.data = data;
  pending.sure_enabled = !endpoint_may_be_disabled(frame.endpoint);
  pending.order = next_order_++;
  count(std::string("sent.") + type_name(frame.type));
  if (!probe_mode) {
    apply_net(pending);
    return;
  }
  net_pending_[size_t(frame.endpoint)].push_back(pending);
}

void Scoreboard::host_post(const Post &post) {
  HostPending pending;
  pending.post = post;
  pending.sure_enabled = !endpoint_may_be_disabled(post.endpoint);
  pending.order = next_order_++;
  count("sent.POST");
  if (!probe_mode) {
    apply_host(pending);
    return;
  }
  host_pending_[size_t(post.endpoint)].push_back(pending);
}

void Scoreboard::host_cancel(const Cancel &cancel) {
  HostPending pending;
  pending.cancel = true;
  pending.cancel_op = cancel;
  pending.sure_enabled = !endpoint_may_be_disabled(cancel.endpoint);
  pending.order = next_order_++;
  count("sent.CANCEL");
  if (!probe_mode) {
    apply_host(pending);
    return;
  }
  host_pending_[size_t(cancel.endpoint)].push_back(pending);
}

void Scoreboard::host_ubuf(const UbufAdd &add) {
  count("sent.UBUF_ADD");
  model.ubuf_add(add);
}

void Scoreboard::host_reg(const RegAccess &access, const RegExpect &expect) {
  RegPending pending;
  pending.access = access;
  pending.expect = expect;
  if (!expect.no_answer) reg_pending_.push_back(pending);
  if (access.write && access.address == kRegEpEnable) {
    sure_enabled_ &= access.data;
    sure_disabled_ &= ~access.data;
    read_empty_ &= ~access.data;
  }
}

// A flush drops every frame the peer sent before it, whether the engine had
// taken it or not, so nothing sent before a flush can still reach a queue.
void Scoreboard::host_flushed() {
  in_reset_ = false;
  model.clear_rings();
  for (auto &pending : host_pending_) pending.clear();
  reg_pending_.clear();
}

void Scoreboard::network_flushed() {
  network_in_reset_ = false;
  for (auto &pending : net_pending_) pending.clear();
}

// COMMIT ORDER

void Scoreboard::apply_net(const NetPending &p) {
  model.network(p.frame, p.data);
  count(std::string("committed.") + type_name(p.frame.type));
}

void Scoreboard::apply_host(const HostPending &p) {
  if (p.cancel) {
    model.cancel(p.cancel_op);
    count("committed.CANCEL");
  } else {
    model.post(p.post);
    count("committed.POST");
  }
}

// The engine reports every frame it drops for a disabled endpoint as an error.
// Its fields are known for a post or cancel (the queue entry kind and zero),
// but for a network frame they name receive-buffer blocks.
void Scoreboard::count_drop(int endpoint, int host_kind) {
  ++drops_[size_t(endpoint)];
  count("dropped");
  count("dropped.ep" + std::to_string(endpoint));
  ErrorReport report;
  report.code = kErrorDisabled;
  report.endpoint = endpoint;
  report.fields_known = host_kind != 0;
  report.field0 = uint32_t(host_kind);
  model.report_error(report);
}

void Scoreboard::dropped(int endpoint, bool sure_enabled, const std::string &what, int host_kind) {
  count_drop(endpoint, host_kind);
  if (sure_enabled)
    error(what + " to enabled endpoint " + std::to_string(endpoint) + " never reached its queue");
}

// An EVENT that no drop found so far accounts for the oldest frame to the
// endpoint that may have met it disabled. Without it, a frame dropped with no
// later frame behind it would wait forever.
void Scoreboard::retire_for_event(int endpoint) {
  size_t e = size_t(endpoint);
  if (events_[e] <= drops_[e]) return;
  auto &net = net_pending_[e];
  auto &host = host_pending_[e];
  auto net_it = std::find_if(net.begin(), net.end(), [](const NetPending &p) { return !p.sure_enabled; });
  auto host_it = std::find_if(host.begin(), host.end(), [](const HostPending &p) { return !p.sure_enabled; });
  bool net_first = net_it != net.end() && (host_it == host.end() || net_it->order < host_it->order);
  int host_kind = 0;
  if (net_first) {
    net.erase(net_it);
  } else if (host_it != host.end()) {
    host_kind = host_it->cancel ? kOpCancel : kOpPost;
    host.erase(host_it);
  } else {
    return;
  }
  count_drop(endpoint, host_kind);
}

void Scoreboard::probe(int endpoint, int kind, const Key &key, bool any_source, bool any_tag, int handle) {
  if (endpoint < 0 || endpoint >= kEndpoints) {
    error("commit probe reports endpoint " + std::to_string(endpoint));
    return;
  }
  count("probe.pushes");
  if ((read_empty_ >> endpoint) & 1)
    error("queue push to endpoint " + std::to_string(endpoint) + " after EP_EMPTY showed it empty while disabled");
  std::string seen = "queue push ep " + std::to_string(endpoint) + " kind " + std::to_string(kind) + " " +
                     key_text(key) + " handle " + std::to_string(handle);

  if (kind <= 2) {
    static const int types[3] = {kEager, kRts, kEagerCont};
    auto &pending = net_pending_[size_t(endpoint)];
    for (size_t i = 0; i < pending.size(); ++i) {
      const NetFrame &f = pending[i].frame;
      if (f.type != types[kind] || (kind != 2 && !(f.key == key))) continue;
      for (size_t j = 0; j < i; ++j) {
        dropped(endpoint, pending.front().sure_enabled, type_name(pending.front().frame.type));
        pending.pop_front();
      }
      NetPending p = pending.front();
      pending.pop_front();
      apply_net(p);
      return;
    }
    // The engine closes a slot given up at a revoke with a push of its own.
    if (kind == 2 && cuts_due_[size_t(endpoint)] > 0) {
      --cuts_due_[size_t(endpoint)];
      count("cut_pushes");
      return;
    }
    error(seen + " matches no frame the network chip sent");
    return;
  }

  auto &pending = host_pending_[size_t(endpoint)];
  for (size_t i = 0; i < pending.size(); ++i) {
    const HostPending &h = pending[i];
    bool fits = kind == 4 ? (h.cancel && h.cancel_op.handle == handle && h.cancel_op.key == key)
                          : (!h.cancel && h.post.handle == handle && h.post.key == key &&
                             h.post.any_source == any_source && h.post.any_tag == any_tag);
    if (kind == 4 && fits) fits = h.cancel_op.any_source == any_source && h.cancel_op.any_tag == any_tag;
    if (!fits) continue;
    for (size_t j = 0; j < i; ++j) {
      dropped(endpoint, pending.front().sure_enabled, pending.front().cancel ? "CANCEL" : "POST",
              pending.front().cancel ? kOpCancel : kOpPost);
      pending.pop_front();
    }
    HostPending p = pending.front();
    pending.pop_front();
    apply_host(p);
    return;
  }
  error(seen + " matches no frame the host bridge sent");
}

// ENGINE OUTPUT

void Scoreboard::host_land(const Land &land) {
  if (in_reset_) {
    count("ignored.during_reset");
    return;
  }
  count("lands");
  count("lands.bytes", land.bytes);
  if (land.complete) count("lands.complete");
  auto &stream = model.stream(land.endpoint);
  if (plant_error && !stream.empty() && stream.front().kind == Expect::kLandItem) {
    stream.front().land.address += 4;
    plant_error = false;
  }

  if (land.complete && !land.unexpected) count("completions.ep" + std::to_string(land.endpoint));

  // Counted from the expectation, because later fragments may leave the flag clear.
  bool loose_completion = !stream.empty() && (stream.front().loose & kLooseCompletion);
  if (!stream.empty() && (stream.front().kind == Expect::kLandItem || loose_completion) &&
      compare_land(stream.front(), land).empty()) {
    const Expect &want = stream.front();
    if (want.land.unexpected) count("lands.to_ubuf");
    if (want.land.unexpected && !(want.loose & kLooseUnexpected)) count("lands.unexpected");
    stream.pop_front();
    return;
  }
  if (!land.unexpected && model.is_transfer_handle(land.endpoint, land.handle)) {
    std::string problem = model.check_get_land(land);
    if (problem.empty()) {
      count("lands.rendezvous");
      count("lands.rendezvous.ep" + std::to_string(land.endpoint));

      // The record of a cancel that found nothing because this transfer took its
      // receive may come before or after the transfer's LANDs. The LANDs that come first are counted.
      for (const Expect &item : stream)
        if (item.kind == Expect::kRecordItem && item.record.status == kNotCancelled &&
            item.record.handle == land.handle)
          count("lands.rendezvous.before_cancel_record");
      return;
    }
    if (stream.empty() || stream.front().kind != Expect::kLandItem || stream.front().land.handle != land.handle) {
      error(problem);
      return;
    }
  }
  if (stream.empty()) {
    error("seen " + land_text(land) + ", nothing expected on endpoint " + std::to_string(land.endpoint));
    return;
  }
  const Expect &want = stream.front();
  std::string diff = want.kind == Expect::kLandItem ? compare_land(want, land) : "a record is due first";
  error("expected " + expect_text(want) + "; seen " + land_text(land) + " (" + diff + ")");
  stream.pop_front();
}

void Scoreboard::host_record(const Record &record) {
  if (in_reset_) {
    count("ignored.during_reset");
    return;
  }
  count(std::string("records.") + status_name(record.status));
  if (record.status != kCancelled && record.status != kNotCancelled)
    count("completions.ep" + std::to_string(record.endpoint));
  auto &stream = model.stream(record.endpoint);
  if (stream.empty()) {
    error("seen " + record_text(record) + ", nothing expected on endpoint " + std::to_string(record.endpoint));
    return;
  }
  const Expect &want = stream.front();
  std::string diff = want.kind == Expect::kRecordItem ? compare_record(want, record) : "a LAND is due first";
  if (!diff.empty()) error("expected " + expect_text(want) + "; seen " + record_text(record) + " (" + diff + ")");
  stream.pop_front();
}

void Scoreboard::host_reg_data(const RegData &data) {
  if (in_reset_) {
    count("ignored.during_reset");
    return;
  }
  if (data.event) {
    count("events");
    if (data.event_code != 1) {
      error("EVENT code " + std::to_string(data.event_code) + " endpoint " + std::to_string(data.endpoint));
      return;
    }
    ++events_[size_t(data.endpoint)];
    retire_for_event(data.endpoint);
    return;
  }
  count("reg_data");
  if (reg_pending_.empty()) {
    error("REG_DATA for address " + std::to_string(data.address) + " with no request outstanding");
    return;
  }
  RegPending p = reg_pending_.front();
  reg_pending_.pop_front();
  char text[200];
  if (data.request_tag != p.access.request_tag || data.address != p.access.address) {
    snprintf(text, sizeof text, "REG_DATA tag %d address 0x%x, expected tag %d address 0x%x", data.request_tag,
             data.address, p.access.request_tag, p.access.address);
    error(text);
    return;
  }
  if (data.refused) count("regs.refused");
  if (!p.access.write) last_read_[p.access.address] = data.data;
  if (!p.access.write && p.access.address == kRegEpEmpty) empty_read(data.data);
  if (p.expect.refused >= 0 && int(data.refused) != p.expect.refused) {
    snprintf(text, sizeof text, "register 0x%04x %s data 0x%x: expected %s, seen %s", p.access.address,
             p.access.write ? "write" : "read", p.access.data, p.expect.refused ? "refused" : "accepted",
             data.refused ? "refused" : "accepted");
    error(text);
  }
  if (p.expect.on_answer) p.expect.on_answer(data);
  if (p.access.write && !data.refused && p.access.address == kRegThreshold) model.set_threshold(p.access.data);
  if (p.access.write && !data.refused && p.access.address == kRegClear && on_clear) on_clear(p.access.data);
  if (p.access.write && !data.refused && p.access.address == kRegTraceControl && on_trace_control)
    on_trace_control(p.access.data);
  uint32_t want = p.expect.data;
  bool check = p.expect.check_data;
  if (p.expect.model) {
    check = register_model && register_model(p.access.address, want);
    if (check && plant_register) {
      ++want;
      plant_register = false;
    }
    if (!check) {
      snprintf(text, sizeof text, "register 0x%04x has no value in the testbench", p.access.address);
      error(text);
    }
  }
  if (p.expect.matched_count_of >= 0) {
    want = uint32_t(model.counts(p.expect.matched_count_of).matched);
    check = true;
  }
  if (check && (data.data & p.expect.mask) != (want & p.expect.mask)) {
    snprintf(text, sizeof text, "register 0x%04x reads 0x%x, expected 0x%x", p.access.address, data.data, want);
    error(text);
  }
  if (p.access.write && p.access.address == kRegEpEnable && !data.refused) {
    sure_enabled_ = p.access.data;
    bool enable_pending = std::any_of(reg_pending_.begin(), reg_pending_.end(), [](const RegPending &r) {
      return r.access.write && r.access.address == kRegEpEnable;
    });
    if (!enable_pending) sure_disabled_ = ~p.access.data & ((1u << kEndpoints) - 1);
  }
}

// A disabled endpoint goes only from busy to empty. Once EP_EMPTY shows it
// empty, every operation of it has left the engine, and none may come later.
void Scoreboard::empty_read(uint32_t value) {
  for (int e = 0; e < kEndpoints; ++e) {
    uint32_t bit = 1u << e;
    if (!(value & bit & sure_disabled_)) continue;
    if (!model.empty(e))
      error("EP_EMPTY shows disabled endpoint " + std::to_string(e) + " empty while the model holds an entry or open slot");
    read_empty_ |= bit;
  }
}

void Scoreboard::abandoned(int endpoint, int slot) {
  if (!net_pending_[size_t(endpoint)].empty()) {
    error("a message given up at the revoke of endpoint " + std::to_string(endpoint) +
          " has frames not yet committed, which the testbench cannot order");
    return;
  }
  model.abandon_slot(endpoint, slot);
  ++cuts_due_[size_t(endpoint)];
}

void Scoreboard::get_req(const GetReq &request) {
  count("get_requests");
  const Transfer *t = model.transfer_by_sender(request.sender_handle);
  if (t && request.offset < t->next_get) count("get_rerequests");
  std::string problem = model.check_get_req(request);
  if (!problem.empty()) error(problem);
}

void Scoreboard::fin(const Fin &f) {
  count("fins");
  std::string problem = model.check_fin(f);
  if (!problem.empty()) error(problem);
}

// RESETS

void Scoreboard::suspend_checks() {
  if (!suspended_) model_errors_at_suspend_ = model.errors().size();
  suspended_ = true;
}

void Scoreboard::core_reset() {
  if (suspended_)
    for (const std::string &text : model.take_errors_from(model_errors_at_suspend_))
      if (notes_.size() < kErrorsKept) notes_.push_back("model: " + text);
  model.core_reset();
  for (auto &pending : net_pending_) pending.clear();
  cuts_due_.fill(0);
  for (auto &pending : host_pending_) pending.clear();
  reg_pending_.clear();
  drops_.fill(0);
  events_.fill(0);
  sure_enabled_ = 0;
  sure_disabled_ = 0;
  read_empty_ = 0;
  in_reset_ = true;
  network_in_reset_ = true;
  suspended_ = false;
  count("core_resets");
}

// END OF CASE

bool Scoreboard::quiet() const {
  for (int e = 0; e < kEndpoints; ++e) {
    if (!net_pending_[size_t(e)].empty() || !host_pending_[size_t(e)].empty()) return false;
    if (!const_cast<Model &>(model).stream(e).empty() || model.stalled_operations(e) > 0) return false;
  }
  for (const auto &entry : model.transfers())
    if (!entry.second.landed_all || !entry.second.fin_seen) return false;
  return reg_pending_.empty();
}

std::string Scoreboard::leftovers() const {
  std::string text;
  Model &m = const_cast<Model &>(model);
  for (int e = 0; e < kEndpoints; ++e) {
    if (!net_pending_[size_t(e)].empty())
      text += "  ep " + std::to_string(e) + ": " + std::to_string(net_pending_[size_t(e)].size()) +
              " network frames never reached the queue, first " +
              type_name(net_pending_[size_t(e)].front().frame.type) + " " +
              key_text(net_pending_[size_t(e)].front().frame.key) + "\n";
    if (!host_pending_[size_t(e)].empty())
      text += "  ep " + std::to_string(e) + ": " + std::to_string(host_pending_[size_t(e)].size()) +
              " posts or cancels never reached the queue\n";
    if (!m.stream(e).empty())
      text += "  ep " + std::to_string(e) + ": " + std::to_string(m.stream(e).size()) + " host frames missing, first " +
              expect_text(m.stream(e).front()) + "\n";
    if (m.stalled_operations(e) > 0)
      text += "  ep " + std::to_string(e) + ": " + std::to_string(m.stalled_operations(e)) +
              " operations wait for an unexpected buffer\n";
  }
  for (const auto &entry : model.transfers()) {
    const Transfer &t = entry.second;
    if (!t.landed_all || !t.fin_seen)
      text += "  rendezvous sender " + std::to_string(t.sender_handle) + " handle " + std::to_string(t.handle) +
              ": landed " + std::to_string(t.landed) + " of " + std::to_string(t.length) +
              (t.fin_seen ? "" : ", no FIN") + "\n";
  }
  if (!reg_pending_.empty()) text += "  " + std::to_string(reg_pending_.size()) + " register requests unanswered\n";
  std::string unmet = model.unmet_rerequests();
  if (!unmet.empty()) text += "  " + unmet;
  return text;
}

std::string Scoreboard::final_checks() {
  std::string problems;
  for (int e = 0; e < kEndpoints; ++e) {
    // Frames that never reached a queue were dropped, and each drop sends an EVENT.
    long drops = drops_[size_t(e)] + long(net_pending_[size_t(e)].size() + host_pending_[size_t(e)].size());
    if (drops != events_[size_t(e)])
      problems += "endpoint " + std::to_string(e) + ": " + std::to_string(drops) + " frames dropped, " +
                  std::to_string(events_[size_t(e)]) + " EVENTs seen\n";
  }
  for (const std::string &text : model.errors()) problems += "model: " + text + "\n";
  problems += model.unmet_rerequests();
  return problems;
}

}  // namespace tme
