#include "case_runner.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <sstream>

#include "bin_hash.h"

namespace tme {

namespace {

constexpr uint64_t kPs = 1;
constexpr uint64_t kNs = 1000 * kPs;
constexpr uint64_t kUs = 1000 * kNs;
constexpr uint64_t kSettlePs = 3 * kUs;
constexpr uint64_t kSettleLongestPs = 20 * kUs;
constexpr double kLinkWordsPerUs = 125.0;
constexpr double kSramWordsPerUs = 87.5;
constexpr int kOpRts = 1;
constexpr int kOpPost = 3;
constexpr int kOpCancel = 4;
constexpr int kTraceEntries = 512;
constexpr int kRegTraceStatus = 0x0384;
constexpr int kRegTraceLost = 0x0388;
constexpr int kRegTraceEntries = 0x1000;
constexpr uint16_t kLoadCommunicator = 1;
constexpr int kRegControl = 0x0004;
constexpr int kRegEpReleased = 0x0018;
constexpr int kRegErrorCapture = 0x0300;
constexpr int kRegHashSalt = 0x0024;
constexpr uint32_t kControlCoreResetBit = 1u << 2;

Bytes message_bytes(size_t count, uint64_t seed) {
  Bytes bytes(count);
  uint64_t state = seed * 0x9E3779B97F4A7C15ull + 1;
  for (auto &b : bytes) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    b = uint8_t(state);
  }
  return bytes;
}

std::string hex_text(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

int frame_type_of(const std::string &name) {
  for (int type = 1; type < 16; ++type)
    if (name == type_name(type)) return type;
  return -1;
}

}  // namespace

CaseRunner::CaseRunner()
    : net_link_("network link", Sender::kNetworkChip, Sender::kEngineToNetwork),
      host_link_("host link", Sender::kHostBridge, Sender::kEngineToHost),
      net_(net_link_, scoreboard_),
      host_(host_link_, scoreboard_) {
  net_link_.trace = host_link_.trace = getenv("TB_TRACE") != nullptr;
  net_link_.trace_words = host_link_.trace_words = getenv("TB_WORDS") != nullptr;
  // A netlist has no match unit for the commit probe, so frames are applied in send order.
  scoreboard_.probe_mode = getenv("TB_NO_PROBE") == nullptr;
  if (const char *path = getenv("TB_STAGE_LOG")) {
    FILE *log = fopen(path, "w");
    if (!log) scoreboard_.error(std::string("cannot write the stage log ") + path);
    stages_.set_log(log);
  }
  aligners_[0].on_word = [this](Word word, uint64_t time) { net_link_.rx_word(word, time); };
  aligners_[1].on_word = [this](Word word, uint64_t time) { host_link_.rx_word(word, time); };
  auto host_flush = host_link_.on_flush;
  host_link_.on_flush = [this, host_flush]() {
    host_flush();
    ++host_flushes_;
    scoreboard_.host_flushed();
  };
  auto net_flush = net_link_.on_flush;
  net_link_.on_flush = [this, net_flush]() {
    net_flush();
    scoreboard_.network_flushed();
  };
  net_link_.on_error = [this](const std::string &text) {
    scoreboard_.count("link.errors");
    if (net_link_.trace) printf("%.3f us: %s\n", double(now_ps_) / 1e6, text.c_str());
  };
  host_link_.on_error = net_link_.on_error;
  net_link_.on_violation = host_link_.on_violation = [this](const std::string &text) { scoreboard_.error(text); };
  scoreboard_.register_model = [this](int address, uint32_t &value) { return register_value(address, value); };
  scoreboard_.on_clear = [this](uint32_t bits) { clear_counts(bits); };
  scoreboard_.on_trace_control = [this](uint32_t data) {
    if (!(data & 1)) trace_running_ = false;
    else if (!trace_running_) trace_start(1);
  };

  // Latency: from the end of a header at the network pins to the first bit of its LAND.
  net_.on_header_sent = [this](int endpoint, int type, uint64_t end_ps) {
    if (!load_.active) return;
    if (type == kEager) load_.header_times[size_t(endpoint)].push_back(end_ps);
    if (!load_.first_header_ps) {
      load_.first_header_ps = end_ps;
      load_.words_at_start = host_link_.counters().rx_words_by_type;
      load_.control_frames_at_start = host_link_.counters().rx_frames_by_type[kCtrl];
      host_.clear_credit_times();
      load_.sram_at_start = sram_reads_ + sram_writes_;
      load_.frames_at_start = network_frames();
    }
    load_.last_header_ps = end_ps;
    stages_.header_sent(endpoint, end_ps);
    if (type == kEager && load_.repost == kRepostAtHeader && !load_.unexpected)
      load_.reposts_due.emplace_back(end_ps + load_.repost_delay_ps, endpoint);
  };
  host_.on_land = [this](const Land &land) {
    if (land.complete && !land.unexpected) repost(land.endpoint, land.handle);
    if (!load_.active) return;
    if (!load_.unexpected && land.complete) stages_.landed(land.endpoint, host_link_.frame_start_ps());
    auto &times = load_.header_times[size_t(land.endpoint)];
    auto posted_tag = load_.handle_tag.find(land.handle);
    bool rendezvous = land.complete && !land.unexpected &&
                      (load_.unexpected || (posted_tag != load_.handle_tag.end() && load_.rts_tags.count(posted_tag->second)));
    if (rendezvous) {
      ++load_.done;
      load_.last_done_ps = now_ps_;
      load_note_done();
      if (load_.unexpected) return;
      load_.rts_tags.erase(posted_tag->second);
    }
    if (!load_.unexpected && land.complete && (rendezvous || !times.empty())) {
      if (!rendezvous) {
        double latency_ns = double(host_link_.frame_start_ps() - times.front()) / 1000.0;
        if (latency_ns > load_.worst_ns) {
          load_.worst_ns = latency_ns;
          load_.worst_header_ps = times.front();
        }
        load_.latencies_ns.push_back(latency_ns);
        load_.parity_latencies_ns[size_t(land.endpoint & 1)].push_back(latency_ns);
        times.pop_front();
        ++load_.done;
        load_.last_done_ps = now_ps_;
        load_note_done();
      }
      auto tag = load_.handle_tag.find(land.handle);
      if (tag != load_.handle_tag.end() && load_.repost != kRepostAtComplete) {
        load_.handle_tag.erase(tag);
        load_.free_handles[size_t(land.endpoint)].push_back(land.handle);
      } else if (tag != load_.handle_tag.end()) {
        tag->second = post_for_load(land.endpoint, land.handle, load_tag(land.endpoint));
      }
    }
    if (load_.unexpected && land.unexpected) {
      if (!times.empty()) times.pop_front();
      Post p;
      p.endpoint = land.endpoint;
      p.handle = 0x4000 + land.endpoint * 512 + int(land.word4 % 512);
      p.key.communicator = 2;
      p.key.source = uint16_t(land.source);
      p.key.tag = land.word4;
      p.address = 0x200000000000ull | (uint64_t(p.handle) << 16);
      p.length = 256;
      host_.post(p);
    }
  };
  host_.on_record = [this](const Record &record) {
    if (record.status != kCancelled && record.status != kNotCancelled) repost(record.endpoint, record.handle);
    if (load_.active && load_.unexpected && record.from_ubuf) {
      ++load_.done;
      load_.last_done_ps = now_ps_;
      load_note_done();
    }
  };
}

// CASE FILE

bool CaseRunner::load(const std::string &path) {
  case_name_ = path.substr(path.find_last_of('/') + 1);
  std::ifstream file(path);
  if (!file) {
    printf("CASE %s: cannot open %s\n", case_name_.c_str(), path.c_str());
    return false;
  }
  std::vector<Line> raw;
  std::string text;
  int number = 0;
  while (std::getline(file, text)) {
    ++number;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.erase(hash);
    std::istringstream words(text);
    Line line;
    line.number = number;
    std::string word;
    while (words >> word) line.words.push_back(word);
    if (!line.words.empty()) raw.push_back(line);
  }
  size_t index = 0;
  if (!expand(lines_, index, raw, 0, {})) return false;
  if (index != raw.size()) {
    printf("CASE %s: line %d: 'end' without 'repeat'\n", case_name_.c_str(), raw[index].number);
    return false;
  }
  return true;
}

// Unrolls repeat blocks, replacing $name by the loop count.
bool CaseRunner::expand(std::vector<Line> &out, size_t &index, const std::vector<Line> &in, int depth,
                        const std::map<std::string, long> &variables) {
  while (index < in.size()) {
    Line line = in[index];
    for (std::string &word : line.words) {
      for (const auto &variable : variables) {
        std::string name = "$" + variable.first;
        size_t at;
        while ((at = word.find(name)) != std::string::npos) word.replace(at, name.size(), std::to_string(variable.second));
      }
    }
    if (line.words[0] == "end") {
      if (depth == 0) return true;
      ++index;
      return true;
    }
    ++index;
    if (line.words[0] != "repeat") {
      out.push_back(line);
      continue;
    }
    bool ok = line.words.size() >= 2;
    long count = ok ? number(line.words[1], ok) : 0;
    std::string name = line.words.size() >= 3 ? line.words[2] : "i";
    if (!ok) {
      printf("CASE %s: line %d: repeat needs a count\n", case_name_.c_str(), line.number);
      return false;
    }
    size_t body = index;
    for (long i = 0; i < count; ++i) {
      auto inner = variables;
      inner[name] = i;
      index = body;
      if (!expand(out, index, in, depth + 1, inner)) return false;
    }
    if (count == 0) {
      std::vector<Line> discard;
      if (!expand(discard, index, in, depth + 1, variables)) return false;
    }
  }
  return depth == 0;
}

long CaseRunner::number(const std::string &text, bool &ok) {
  // Sums, products and remainders of integers, with the usual precedence.
  long total = 0, term = 1;
  int sign = 1;
  char pending = 0;
  size_t at = 0;
  bool any = false;
  while (at < text.size()) {
    size_t used = 0;
    long value;
    try {
      value = std::stol(text.substr(at), &used, 0);
    } catch (...) {
      ok = false;
      return 0;
    }
    any = true;
    at += used;
    if (pending == '%') {
      if (value == 0) {
        ok = false;
        return 0;
      }
      term %= value;
    } else {
      term *= value;
    }
    pending = 0;
    if (at < text.size() && (text[at] == '*' || text[at] == '%')) {
      pending = text[at++];
      continue;
    }
    total += sign * term;
    term = 1;
    if (at < text.size()) {
      if (text[at] != '+' && text[at] != '-') {
        ok = false;
        return 0;
      }
      sign = text[at] == '+' ? 1 : -1;
      ++at;
    }
  }
  if (!any) ok = false;
  return total;
}

CaseRunner::Options CaseRunner::options(const std::vector<std::string> &words, size_t first) {
  Options o;
  for (size_t i = first; i < words.size(); ++i) {
    size_t equals = words[i].find('=');
    if (equals == std::string::npos)
      o.plain.push_back(words[i]);
    else
      o.named[words[i].substr(0, equals)] = words[i].substr(equals + 1);
  }
  return o;
}

int CaseRunner::link_index(const std::string &name, bool &ok) {
  if (name == "net") return 0;
  if (name == "host") return 1;
  ok = false;
  return 0;
}

void CaseRunner::fail(const Line &line, const std::string &text) {
  failures_.push_back("line " + std::to_string(line.number) + ": " + text);
}

// SEQUENCING

int CaseRunner::tick(uint64_t now_ps, int status) {
  now_ps_ = now_ps;
  status_ = status;
  scoreboard_.now_ps = now_ps;
  if (finished_) return kControlFinish;

  if (reset_bits_ && now_ps >= reset_end_ps_) reset_bits_ = 0;
  control_ = reset_bits_;
  if (now_ps < classifier_stall_end_ps_) control_ |= kControlClassifierStall;

  // PEER CLOCKS AFTER A PIN RESET
  if (clocks_restart_ps_ && now_ps >= clocks_restart_ps_) {
    clocks_restart_ps_ = 0;
    net_link_.restart_clock();
    host_link_.restart_clock();
  }
  if (clocks_restart_ps_) control_ |= kControlPeerClocksStop;

  if (now_ps > timeout_ps_) {
    failures_.push_back("time-out at " + std::to_string(now_ps / kUs) + " us");
    if (wait_line_) failures_.push_back("waiting on line " + std::to_string(wait_line_->number));
    finish(false);
    return control_ | kControlFinish;
  }
  if (load_.active) load_pump();
  while (!finished_) {
    if (wait_ != kNone && !condition_met()) break;
    wait_ = kNone;
    if (!step()) break;
  }
  return control_ | (finished_ ? kControlFinish : 0);
}

bool CaseRunner::condition_met() {
  if (wait_deadline_ps_ && now_ps_ > wait_deadline_ps_) {
    std::string what = wait_ == kQuiet || wait_ == kSettle ? "quiet"
                     : wait_ == kUp                        ? "links up"
                     : wait_ == kReset                     ? "core reset"
                                                           : "condition";
    fail(*wait_line_, "no " + what + " within the line's time limit");
    if (wait_ == kQuiet || wait_ == kSettle) {
      std::string peers;
      if (!net_.idle()) peers += "  the network chip is not idle:" + net_.busy() + "\n";
      if (!host_.idle()) peers += "  the host bridge is not idle, " + std::to_string(host_.queued()) + " frames queued\n";
      failures_.push_back("left over:\n" + scoreboard_.leftovers() + peers);
    }
    wait_deadline_ps_ = 0;
    finish(false);
    return false;
  }
  switch (wait_) {
    case kUntil:
      return now_ps_ >= wait_until_ps_;
    case kUp:
      if (!(net_link_.up() && host_link_.up() && (status_ & 7) == 7 && !reset_bits_)) return false;
      up_once_ = true;
      return true;
    case kQuiet:
      return scoreboard_.quiet() && net_.idle() && host_.idle() && !reset_bits_;
    case kSettle:
      if (!(scoreboard_.quiet() && net_.idle() && host_.idle() && !reset_bits_)) quiet_since_ps_ = now_ps_;
      if (now_ps_ - quiet_since_ps_ >= kSettleLongestPs) return true;
      return now_ps_ - quiet_since_ps_ >= kSettlePs && credit_problems().empty();
    case kReleased: {
      // Host software learns of a release from EP_RELEASED, never from the network chip,
      // so the register is read until the endpoint's bit is set.
      if (!net_.released(wait_argument_)) return false;
      uint32_t released = 0;
      if (release_polled_ && !scoreboard_.read_value(kRegEpReleased, released)) return false;
      if (release_polled_ && ((released >> wait_argument_) & 1)) return true;
      RegAccess access;
      access.request_tag = next_request_tag_++ & 255;
      access.address = kRegEpReleased;
      scoreboard_.forget_read(kRegEpReleased);
      release_polled_ = true;
      host_.reg_access(access, RegExpect());
      return false;
    }
    case kLoad:
      return load_.done >= load_.count;
    case kSent:
      return net_.all_started() && host_.queued() == 0;
    case kReset:
      return scoreboard_.counter("core_resets") > resets_before_wait_ && !scoreboard_.in_reset() && net_link_.up();
    default:
      return true;
  }
}

bool CaseRunner::step() {
  // Credit returns trail the last frame, by several microseconds after a burst
  // of UBUF_ADD, so the end checks wait for them (at most 20 us).
  if (next_line_ >= lines_.size() && !settled_) {
    settled_ = true;
    if (check_error_capture_ && up_once_) {
      RegAccess access;
      RegExpect expect;
      access.request_tag = next_request_tag_++ & 255;
      access.address = kRegErrorCapture;
      expect.check_data = true;
      expect.data = 0;
      expect.model = model_error_capture_;
      host_.reg_access(access, expect);
    }
    wait_ = kSettle;
    quiet_since_ps_ = now_ps_;
    wait_deadline_ps_ = now_ps_ + 200 * kUs;
    return true;
  }
  if (next_line_ >= lines_.size()) {
    finish(true);
    return false;
  }
  const Line &line = lines_[next_line_++];
  wait_line_ = &line;
  if (net_link_.trace) printf("%.3f us: line %d %s\n", double(now_ps_) / 1e6, line.number, line.words[0].c_str());
  wait_deadline_ps_ = 0;
  if (!run_line(line)) {
    finish(false);
    return false;
  }
  return true;
}

// A transmitter reset acts as a retrain, so a case may keep every check on
// through it. Other link domain resets suspend the checks until a core reset.
void CaseRunner::apply_reset(const std::string &which, uint64_t duration_ps, bool checked) {
  int bits = 0;
  if (which == "pin") bits = kControlResetPin;
  if (which == "core") bits = kControlCoreReset;
  if (which == "net_tx") bits = kControlNetTxReset;
  if (which == "host_tx") bits = kControlHostTxReset;
  if (which == "links") bits = kControlLinkReset;
  if (which == "net_link") bits = kControlNetLinkReset;
  if (which == "host_link") bits = kControlHostLinkReset;
  reset_bits_ |= bits;
  reset_end_ps_ = now_ps_ + duration_ps;
  control_ = reset_bits_;
  if (bits & (kControlResetPin | kControlCoreReset)) forget_core_state();
  if (bits & kControlResetPin) {
    net_.core_reset(true);
    net_link_.expect_cleared_receiver();
    host_link_.expect_cleared_receiver();
  }
  if ((bits & (kControlNetTxReset | kControlHostTxReset | kControlLinkReset | kControlNetLinkReset |
               kControlHostLinkReset)) && !checked)
    scoreboard_.suspend_checks();
  scoreboard_.count("resets." + which);
}

void CaseRunner::forget_core_state() {
  scoreboard_.core_reset();
  net_.core_reset(false);
  clear_counts(3);
  trace_start(0);
  for (int e = 0; e < kEndpoints; ++e) {
    net_.set_partition(e, kUnitEntries / 2);
    host_.set_partition(e, kUnitEntries / 2);
  }
  host_.set_auto_ubuf(0, 0);
  load_ = Load();
  salt_ = 0;
}

// A reset the runner forced was accounted when it was applied. Any other core
// reset must come from a CONTROL bit 2 write of the case.
void CaseRunner::core_reset_seen(uint64_t now_ps) {
  now_ps_ = now_ps;
  scoreboard_.now_ps = now_ps;
  if (!up_once_ || (reset_bits_ & (kControlResetPin | kControlCoreReset))) return;
  // A link reset alone resets the core with it.
  if (reset_bits_ & (kControlLinkReset | kControlNetLinkReset | kControlHostLinkReset)) {
    forget_core_state();
    scoreboard_.count("resets.by_link");
    return;
  }
  if (!core_reset_requested_) {
    scoreboard_.error("core reset that no CONTROL write asked for");
    return;
  }
  core_reset_requested_ = false;
  forget_core_state();
  scoreboard_.count("resets.requested");
}

bool CaseRunner::run_line(const Line &line) {
  const std::vector<std::string> &w = line.words;
  const std::string &command = w[0];
  Options o = options(w, 1);
  bool ok = true;
  auto arg = [&](size_t i) -> long {
    if (i >= w.size()) {
      ok = false;
      return 0;
    }
    return number(w[i], ok);
  };
  auto named = [&](const char *key, long fallback) -> long {
    auto it = o.named.find(key);
    return it == o.named.end() ? fallback : number(it->second, ok);
  };
  auto bad = [&](const std::string &text) {
    fail(line, text + ": " + command);
    return false;
  };

  if (command == "timeout") {
    timeout_ps_ = uint64_t(arg(1)) * kUs;
  } else if (command == "drift") {
    int link = link_index(w.size() > 1 ? w[1] : "", ok);
    double ppm = w.size() > 2 ? atof(w[2].c_str()) : 0.0;
    double ramp = w.size() > 3 ? atof(w[3].c_str()) : 0.0;
    if (std::fabs(ppm) > 100.0) return bad("drift beyond 100 ppm");
    clocks_[link].set_ppm(ppm, ramp, now_ps_);
  } else if (command == "skew") {
    int link = link_index(w.size() > 1 ? w[1] : "", ok);
    long lane = arg(2), ps = arg(3);
    if (lane < 0 || lane > 7 || ps < 0 || ps > 12 * LaneDelays::kBitPs) return bad("skew beyond three words");
    if (ps % LaneDelays::kBitPs > LaneDelays::kBitPs - 100) return bad("skew too close to a whole bit");
    lanes_[link].set_skew(int(lane), int(ps));
  } else if (command == "training") {
    bool follow = w.size() > 1 && w[1] == "follow";
    if (!follow && !(w.size() > 1 && w[1] == "spec")) return bad("training takes spec or follow");
    net_link_.follow_engine_exit = host_link_.follow_engine_exit = follow;
  } else if (command == "jitter") {
    int jitter = int(arg(1));
    if (jitter < 0 || jitter > 100) return bad("jitter beyond 100 ps");
    lanes_[0].set_jitter(jitter);
    lanes_[1].set_jitter(jitter);
  } else if (command == "wait") {
    wait_ = kUntil;
    wait_until_ps_ = now_ps_ + uint64_t(atof(w.size() > 1 ? w[1].c_str() : "0") * double(kUs));
  } else if (command == "wait_ns") {
    wait_ = kUntil;
    wait_until_ps_ = now_ps_ + uint64_t(std::max(0L, arg(1))) * kNs;
  } else if (command == "repost") {
    reposts_[int(arg(1))] += w.size() > 2 ? int(arg(2)) : 1;
  } else if (command == "error_capture") {
    if (w.size() < 2 || (w[1] != "allowed" && w[1] != "checked" && w[1] != "model"))
      return bad("error_capture takes allowed, checked or model");
    check_error_capture_ = w[1] != "allowed";
    model_error_capture_ = w[1] == "model";
  } else if (command == "plant") {
    std::string what = w.size() > 1 ? w[1] : "land";
    if (what == "land") scoreboard_.plant_error = true;
    else if (what == "register") scoreboard_.plant_register = true;
    else if (what == "rendezvous") scoreboard_.model.plant_shift = 256;
    else if (what == "rerequest") net_.plant_owed = true;
    else if (what == "generation") net_.plant_core_reset();
    else if (what == "tag") net_.plant_tag = true;
    else if (what == "trace") plant_trace_ = true;
    else return bad("unknown plant " + what);
  } else if (command == "wait_up") {
    wait_ = kUp;
    wait_deadline_ps_ = now_ps_ + uint64_t(named("us", 400)) * kUs;
  } else if (command == "wait_quiet") {
    wait_ = kQuiet;
    wait_deadline_ps_ = now_ps_ + uint64_t(named("us", 200)) * kUs;
  } else if (command == "wait_sent") {
    wait_ = kSent;
    wait_deadline_ps_ = now_ps_ + uint64_t(named("us", 200)) * kUs;
  } else if (command == "wait_reset") {
    wait_ = kReset;
    // A forced reset is counted when applied, a requested one when the core enters it.
    resets_before_wait_ = scoreboard_.counter("core_resets") - (scoreboard_.in_reset() ? 1 : 0);
    wait_deadline_ps_ = now_ps_ + uint64_t(named("us", 200)) * kUs;
  } else if (command == "wait_released") {
    wait_ = kReleased;
    wait_argument_ = int(arg(1));
    release_polled_ = false;
    wait_deadline_ps_ = now_ps_ + 100 * kUs;
  } else if (command == "enable" || command == "regwr" || command == "regrd") {
    RegAccess access;
    RegExpect expect;
    access.request_tag = next_request_tag_++ & 255;
    access.write = command != "regrd";
    if (command == "enable") {
      access.address = 0x0010;
      access.data = uint32_t(arg(1));
      expect.refused = 0;
      host_.set_auto_ubuf(o.named.count("ubuf") ? access.data : 0, uint32_t(named("ubuf", 0)));
    } else {
      access.address = int(arg(1));
      if (access.write) access.data = uint32_t(arg(2));
    }
    if (access.write && access.address == kRegControl && (access.data & kControlCoreResetBit)) {
      expect.no_answer = true;
      core_reset_requested_ = true;
    }
    for (const std::string &word : o.plain) {
      if (word == "refused") expect.refused = 1;
      if (word == "accepted") expect.refused = 0;
      if (word == "model") expect.model = true;
    }
    if (o.named.count("value")) {
      expect.check_data = true;
      expect.data = uint32_t(named("value", 0));
    }
    if (o.named.count("count")) expect.matched_count_of = int(named("count", 0));
    if (o.named.count("mask")) expect.mask = uint32_t(named("mask", 0));
    if (access.write && access.address == kRegHashSalt && expect.refused == 0) salt_ = access.data;
    host_.reg_access(access, expect);
  } else if (command == "auto_ubuf") {
    host_.set_auto_ubuf(uint32_t(arg(1)), uint32_t(arg(2)));
  } else if (command == "ubuf") {
    UbufAdd add;
    add.endpoint = int(arg(1));
    add.size = uint32_t(arg(2));
    long count = arg(3);
    for (long i = 0; i < count; ++i) {
      add.addresses.push_back(host_.new_ubuf_address(add.endpoint));
      if (add.addresses.size() == 8 || i + 1 == count) {
        host_.ubuf_add(add);
        add.addresses.clear();
      }
    }
  } else if (command == "post" || command == "cancel") {
    if (command == "cancel") {
      int handle = int(arg(2));
      auto it = posts_.find(handle);
      if (it == posts_.end()) return bad("cancel of a handle never posted");
      Cancel c;
      c.endpoint = it->second.post.endpoint;
      c.handle = handle;
      c.key = it->second.post.key;
      c.any_source = it->second.post.any_source;
      c.any_tag = it->second.post.any_tag;
      host_.cancel(c);
    } else {
      Post p;
      p.endpoint = int(arg(1));
      p.handle = int(arg(2));
      p.key.communicator = uint16_t(arg(3));
      p.any_source = w.size() > 4 && w[4] == "*";
      p.any_tag = w.size() > 5 && w[5] == "*";
      p.key.source = p.any_source ? 0 : uint16_t(arg(4));
      p.key.tag = p.any_tag ? 0 : uint32_t(arg(5));
      p.length = uint32_t(arg(6));
      p.address = uint64_t(named("addr", long(0x100000000000ll | (long(p.handle) << 20))));
      posts_[p.handle].post = p;
      host_.post(p);
    }
  } else if (command == "eager" || command == "rts") {
    NetworkPeer::Message m;
    m.endpoint = int(arg(1));
    m.key.communicator = uint16_t(arg(2));
    m.key.source = uint16_t(arg(3));
    m.key.tag = uint32_t(arg(4));
    long length = arg(5);
    m.rendezvous = command == "rts";
    m.data = message_bytes(size_t(length), uint64_t(line.number) * 1000003 + scoreboard_.counter("messages"));
    scoreboard_.count("messages");
    for (const std::string &word : o.plain)
      if (word == "hold") m.hold_last = true;
    m.gap_ps = uint64_t(named("gap_ns", 0)) * kNs;
    if (m.rendezvous) m.sender_handle = net_.new_sender_handle();
    net_.send_message(m);
  } else if (command == "release") {
    net_.release_held(int(arg(1)));
  } else if (command == "partition") {
    net_.set_partition(int(arg(1)), int(arg(2)));
    host_.set_partition(int(arg(1)), int(arg(2)));
  } else if (command == "inject") {
    int link = link_index(w.size() > 1 ? w[1] : "", ok);
    LinkPeer &peer = link ? host_link_ : net_link_;
    std::string what = w.size() > 2 ? w[2] : "";
    LinkPeer::Corruption c;
    c.type = o.named.count("type") ? frame_type_of(o.named["type"]) : 0;
    c.skip = int(named("skip", 0));
    c.lose_ctrl_words = int(named("lose_ctrl", 0));
    if (c.type < 0) return bad("unknown frame type");
    if (what == "crc_frame") {
      c.where = LinkPeer::Corruption::kFrameCrc;
      peer.corrupt_next(c);
    } else if (what == "crc_header") {
      c.where = LinkPeer::Corruption::kHeaderCrc;
      peer.corrupt_next(c);
    } else if (what == "length") {
      c.where = LinkPeer::Corruption::kLength;
      peer.corrupt_next(c);
    } else if (what == "cut") {
      c.where = LinkPeer::Corruption::kRetrainAfterHeader;
      peer.corrupt_next(c);
    } else if (what == "rx_crc") {
      peer.corrupt_next_received(c.type);
    } else if (what == "ctrl_crc") {
      peer.corrupt_ctrl(int(named("count", 1)), o.plain.size() > 2 && o.plain[2] == "nak");
    } else if (what == "lose_nak") {
      peer.lose_naks();
    } else if (what == "drop_rx_ctrl") {
      peer.drop_received_ctrl(int(arg(3)));
    } else {
      return bad("unknown injection " + what);
    }
  } else if (command == "lose_responses") {
    net_.set_lose_responses_on_retrain(w.size() > 1 && w[1] == "on");
  } else if (command == "responses") {
    if (w.size() < 2 || (w[1] != "hold" && w[1] != "send")) return bad("responses takes hold or send");
    net_.hold_responses(w[1] == "hold", w.size() > 2 ? uint64_t(arg(2)) * kNs : 0);
  } else if (command == "response_bytes") {
    std::vector<uint32_t> sizes;
    for (size_t i = 1; i < w.size(); ++i) sizes.push_back(uint32_t(arg(i)));
    for (uint32_t bytes : sizes)
      if (bytes == 0 || bytes > uint32_t(kMaxFragmentBytes) || bytes % kBlockBytes) return bad("response size");
    net_.set_response_bytes(sizes);
  } else if (command == "stray_response") {
    if (!net_.stray_response(uint32_t(arg(1)), uint32_t(arg(2)))) return bad("no get job for a stray response");
  } else if (command == "stray_cont") {
    net_.stray_cont(int(arg(1)), int(arg(2)), uint32_t(arg(3)), uint32_t(arg(4)));
  } else if (command == "stop_at_revoke") {
    net_.set_stop_at_revoke(w.size() > 1 && w[1] == "on");
  } else if (command == "release_delay") {
    long words = arg(1);
    if (words < 0) return bad("release delay below zero");
    net_.set_release_delay(int(words));
  } else if (command == "stall") {
    int link = link_index(w.size() > 1 ? w[1] : "", ok);
    (link ? host_link_ : net_link_).stall(int(arg(2)));
  } else if (command == "hold") {
    int link = link_index(w.size() > 1 ? w[1] : "", ok);
    (link ? host_link_ : net_link_).hold_transmit(w.size() > 2 && w[2] == "on");
  } else if (command == "retrain") {
    int link = link_index(w.size() > 1 ? w[1] : "", ok);
    (link ? host_link_ : net_link_).force_retrain(false);
  } else if (command == "reset") {
    if (w.size() < 3) return bad("reset needs a domain and a length in ns");
    bool checked = w.size() > 3 && w[3] == "checked";
    if (checked && w[1] != "net_tx" && w[1] != "host_tx") return bad("only a transmitter reset can stay checked");
    apply_reset(w[1], uint64_t(arg(2)) * kNs, checked);
    if (o.named.count("clocks")) {
      if (w[1] != "pin") return bad("only a pin reset stops the peer clocks");
      clocks_restart_ps_ = reset_end_ps_ + uint64_t(named("clocks", 0)) * kNs;
      control_ |= kControlPeerClocksStop;
    }
  } else if (command == "stall_classifier") {
    classifier_stall_end_ps_ = now_ps_ + uint64_t(std::max(0L, arg(1))) * kNs;
  } else if (command == "expect") {
    if (w.size() < 4) return bad("expect needs a counter, an operator and a value");
    long seen = counter_value(w[1]);
    bool numeric = true;
    number(w[3], numeric);
    long want = numeric ? arg(3) : counter_value(w[3]);
    const std::string &op = w[2];
    bool met = op == "==" ? seen == want
             : op == ">=" ? seen >= want
             : op == "<=" ? seen <= want
             : op == ">"  ? seen > want
             : op == "<"  ? seen < want
                          : (ok = false);
    if (ok && !met)
      fail(line, "expected " + w[1] + " " + op + " " + std::to_string(want) + ", seen " + std::to_string(seen));
  } else if (command == "trace_check") {
    trace_line_ = &line;
    trace_read();
  } else if (command == "print") {
    std::string text;
    for (size_t i = 1; i < w.size(); ++i) text += (i > 1 ? " " : "") + w[i];
    printf("%s\n", text.c_str());
  } else if (command == "load_matched" || command == "load_unexpected") {
    static const std::set<std::string> kLoadOptions = {
        "eps", "count", "len", "depth", "position", "buffer", "one_bin", "salt", "block", "communicator",
        "source", "tag", "first_tag", "repost", "repost_ns", "order", "window", "seed", "gap_ns", "rts_every",
        "rts_len", "bar_rate_milli", "bar_completion_milli", "bar_latency_ns", "us"};
    for (const auto &option : o.named)
      if (!kLoadOptions.count(option.first)) return bad("unknown option " + option.first);
    if (!o.plain.empty()) return bad("unknown option " + o.plain.front());
    load_ = Load();
    load_.active = true;
    load_.unexpected = command == "load_unexpected";
    load_.endpoints = uint32_t(named("eps", 0xFFFF));
    load_.count = uint64_t(named("count", 1000));
    load_.bytes = uint32_t(named("len", 36));
    load_.depth = int(named("depth", 512));
    load_.position = int(named("position", 64));
    load_.bar_rate = double(named("bar_rate_milli", 7800)) / 1000.0;
    load_.bar_completion = double(named("bar_completion_milli", 0)) / 1000.0;
    load_.bar_latency_ns = double(named("bar_latency_ns", 1000));
    load_.gap_ps = uint64_t(named("gap_ns", 0)) * kNs;
    load_.rts_every = int(named("rts_every", 0));
    load_.rts_len = uint32_t(named("rts_len", 2048));
    load_.buffer = uint32_t(named("buffer", 256));
    load_line_ = &line;
    load_.start_ps = now_ps_;
    load_.one_bin = uint32_t(named("one_bin", 0));
    load_.salt = uint32_t(named("salt", long(salt_)));
    load_.block = int(named("block", 0));
    if (load_.block < 0 || load_.block > 255 || load_.depth + load_.block > 1024 || (load_.block && !load_.one_bin))
      return bad("block needs one_bin, at most 255 receives and depth + block at most 1,024");
    load_.communicator = uint16_t(named("communicator", kLoadCommunicator));
    load_.source = int(named("source", -1));
    load_.one_tag = o.named.count("tag") != 0;
    load_.tag0 = uint32_t(named("tag", 0));
    load_.own_tags = o.named.count("first_tag") != 0;
    load_.endpoint_tags.fill(uint32_t(named("first_tag", 0)));
    std::string repost = o.named.count("repost") ? o.named["repost"] : "complete";
    if (repost != "complete" && repost != "header" && repost != "handed")
      return bad("repost takes complete, header or handed");
    load_.repost = repost == "header" ? kRepostAtHeader : repost == "handed" ? kRepostAtHand : kRepostAtComplete;
    load_.repost_delay_ps = uint64_t(named("repost_ns", 0)) * kNs;
    if (load_.unexpected && (load_.repost != kRepostAtComplete || load_.one_tag || o.named.count("communicator")))
      return bad("repost, tag and communicator are options of a matched load");

    // ORDER OF THE NETWORK CHIP
    std::string order = o.named.count("order") ? o.named["order"] : "turn";
    if (order != "turn" && order != "random") return bad("order takes turn or random");
    load_.random_order = order == "random";
    if (!load_.random_order && o.named.count("seed")) return bad("seed needs order=random");
    bool windowed = load_.random_order || o.named.count("window");
    long window = named("window", 8);
    long seed = named("seed", 1);
    if (!ok) return bad("bad arguments");
    if (window < 1 || window > 64 || seed < 0) return bad("window takes 1 to 64 messages and seed a number from 0");
    if (windowed && (load_.unexpected || load_.gap_ps || load_.rts_every || !(load_.endpoints & 0xFFFF)))
      return bad("window and order=random are options of an eager matched load at line rate");
    load_.window = windowed ? size_t(window) : 0;
    load_.next_endpoint = next_load_endpoint(kEndpoints - 1);
    net_.set_random_order(load_.random_order, uint64_t(seed));
    if (load_.one_tag && !load_.one_bin) return bad("tag needs one_bin");
    load_.bins.fill(-1);
    stages_.clear();
    if (!load_.unexpected) {
      for (int e = 0; e < kEndpoints; ++e) {
        if (!((load_.endpoints >> e) & 1)) continue;
        uint32_t first = load_tag(e);

        // Receives that never fit, tags first ^ k * 0x0101 in the bin of the first tag under salt 0
        for (int k = 1; ((load_.one_bin >> e) & 1) && k <= load_.block; ++k) {
          uint32_t tag = first ^ uint32_t(k) * 0x0101u;
          load_.blockers.insert(uint64_t(e) << 32 | tag);
          post_for_load(e, e * 1024 + load_.depth + k - 1, tag);
        }

        for (int k = 0; k < load_.depth; ++k) {
          int handle = e * 1024 + k;
          load_.handle_tag[handle] = post_for_load(e, handle, k ? load_tag(e) : first);
        }
        for (int k = load_.depth + load_.block; k < 1024; ++k) load_.free_handles[size_t(e)].push_back(e * 1024 + k);
      }
    }
    load_.sent = 0;
    wait_ = kLoad;
    wait_deadline_ps_ = now_ps_ + uint64_t(named("us", 20000)) * kUs;
  } else {
    return bad("unknown command");
  }
  if (!ok) return bad("bad arguments");
  return true;
}

// LOAD RUNS

void CaseRunner::load_pump() {
  while (!load_.reposts_due.empty() && load_.reposts_due.front().first <= now_ps_) {
    load_repost(load_.reposts_due.front().second);
    load_.reposts_due.pop_front();
  }

  // Matched runs start sending once every receive is posted.
  if (!load_.unexpected && (!host_.idle() || !scoreboard_.quiet()) && load_.sent == 0) return;
  if (load_.sent >= load_.count) {
    if (load_.done >= load_.count) load_report();
    return;
  }

  // With a window the messages are handed over in turn while the chip holds fewer than
  // that, and an endpoint short of posted receives holds up the rest.
  if (load_.window) {
    while (load_.sent < load_.count && net_.queued_messages() < load_.window) {
      NetworkPeer::Message m;
      if (!load_message(load_.next_endpoint, m)) return;
      hand_to_chip(m);
      load_.next_endpoint = next_load_endpoint(load_.next_endpoint);
    }
    return;
  }

  for (int e = 0; e < kEndpoints && load_.sent < load_.count; ++e) {
    if (!((load_.endpoints >> e) & 1) || net_.queued_messages(e) >= 2) continue;
    if (load_.gap_ps && load_.sent && now_ps_ - load_.last_queued_ps < load_.gap_ps) return;
    load_.last_queued_ps = now_ps_;
    NetworkPeer::Message m;
    if (load_message(e, m)) hand_to_chip(m);
  }
}

// False while the endpoint has too few receives posted for its next message.
bool CaseRunner::load_message(int endpoint, NetworkPeer::Message &m) {
  m.endpoint = endpoint;
  m.rendezvous = load_.rts_every > 0 && load_.sent % uint64_t(load_.rts_every) == 0;
  m.data = message_bytes(m.rendezvous ? load_.rts_len : load_.bytes, load_.sent);
  if (m.rendezvous) {
    m.sender_handle = net_.new_sender_handle();
    ++load_.rts_sent;
  }
  if (load_.unexpected) {
    m.key.communicator = 2;
    m.key.source = uint16_t(endpoint);
    m.key.tag = uint32_t(load_.sent);
    return true;
  }
  auto &tags = load_.posted_tags[size_t(endpoint)];
  size_t position = size_t(load_.position);
  if (tags.size() < position) {
    ++load_.held_back;
    return false;
  }
  m.key.communicator = load_.communicator;
  m.key.source = load_source(endpoint);
  m.key.tag = tags[position - 1];
  tags.erase(tags.begin() + long(position - 1));
  if (m.rendezvous) load_.rts_tags.insert(m.key.tag);
  return true;
}

void CaseRunner::hand_to_chip(const NetworkPeer::Message &m) {
  net_.send_message(m);
  ++load_.sent;
  if (load_.repost == kRepostAtHand) load_.reposts_due.emplace_back(now_ps_ + load_.repost_delay_ps, m.endpoint);
}

int CaseRunner::next_load_endpoint(int endpoint) const {
  for (int step = 1; step <= kEndpoints; ++step) {
    int next = (endpoint + step) % kEndpoints;
    if ((load_.endpoints >> next) & 1) return next;
  }
  return endpoint;
}

uint32_t CaseRunner::post_for_load(int endpoint, int handle, uint32_t tag) {
  Post p;
  p.endpoint = endpoint;
  p.handle = handle;
  p.key.communicator = load_.communicator;
  p.key.source = load_source(endpoint);
  p.key.tag = tag;
  p.address = 0x100000000000ull | (uint64_t(handle) << 16);
  p.length = load_.buffer;
  host_.post(p);
  return tag;
}

// Tags for an endpoint of a one-bin load are searched for, so that every key falls in
// the exact bin of the endpoint's first key under the salt the case wrote. A blocking
// receive's tag is skipped, so that it never fits.
uint32_t CaseRunner::load_tag(int endpoint) {
  if (!((load_.one_bin >> endpoint) & 1))
    return load_.own_tags ? load_.endpoint_tags[size_t(endpoint)]++ : load_.next_tag++;
  Key key;
  key.communicator = load_.communicator;
  key.source = load_source(endpoint);
  int &bin = load_.bins[size_t(endpoint)];
  if (load_.one_tag) {
    key.tag = load_.tag0;
    if (bin < 0) bin = exact_bin(key, load_.salt);
    return key.tag;
  }
  for (;;) {
    key.tag = load_.next_tag++;
    int found = exact_bin(key, load_.salt);
    if (bin < 0) bin = found;
    if (found == bin && !load_.blockers.count(uint64_t(endpoint) << 32 | key.tag)) return key.tag;
  }
}

// Every committed post of a one-bin endpoint must be in its bin, and no header search may
// be shorter than a walk past the receives in front of the fitting one.
void CaseRunner::bin_report() {
  for (int e = 0; e < kEndpoints; ++e)
    if ((load_.one_bin >> e) & 1)
      printf("  endpoint %d: exact bin 0x%02x under salt 0x%08x\n", e, load_.bins[size_t(e)], load_.salt);
  printf("MEASURE one_bin_posts %llu count, %llu outside their bin\n", (unsigned long long)load_.bin_posts,
         (unsigned long long)load_.bin_strays);
  if (!load_line_) return;
  if (load_.bin_posts == 0 || load_.bin_strays != 0) fail(*load_line_, "posts of a one-bin endpoint outside its bin");
  if (!stages_.measured()) {
    fail(*load_line_, "no stage times, so the walk length is unknown");
    return;
  }
  int ahead = load_.position - 1 + load_.block;
  double walk_ns = double(ahead) * 8.0;
  double search_ns = stages_.shortest_ns(StageTimes::kMatch, load_.one_bin);
  printf("  shortest search %.1f ns, a walk past %d receives takes at least %.1f ns\n", search_ns, ahead, walk_ns);
  if (search_ns < walk_ns) fail(*load_line_, "a search shorter than the walk");
}

void CaseRunner::load_report() {
  if (!load_.active) return;
  load_.active = false;
  net_.set_random_order(false, 0);
  double header_us = double(load_.last_header_ps - load_.first_header_ps) / 1e6;
  double header_rate = header_us > 0 ? double(load_.sent - 1) / header_us : 0;
  double done_us = double(load_.last_done_ps - load_.first_header_ps) / 1e6;
  double done_rate = done_us > 0 ? double(load_.done) / done_us : 0;
  const char *kind = load_.unexpected ? "unexpected" : "matched";
  printf("MEASURE %s_messages %llu count\n", kind, (unsigned long long)load_.done);
  printf("MEASURE %s_header_rate %.3f M/s\n", kind, header_rate);
  printf("MEASURE %s_completion_rate %.3f M/s\n", kind, done_rate);
  // Where the host link's words went during the run, to explain a completion rate.
  std::array<uint64_t, 16> words = host_link_.counters().rx_words_by_type;
  uint64_t total = 0;
  for (size_t type = 0; type < words.size(); ++type) {
    words[type] -= load_.words_at_start[type];
    total += words[type];
  }
  printf("  host link words from the engine:");
  for (int type = 0; type < 16; ++type)
    if (words[size_t(type)]) printf(" %s %.1f%%", type_name(type), 100.0 * double(words[size_t(type)]) / double(total));
  printf("\n");
  if (done_us > 0) printf("MEASURE host_link_load %.1f %%\n", 100.0 * double(total) / (done_us * kLinkWordsPerUs));
  if (load_.done) printf("MEASURE host_words_per_message %.2f words\n", double(total) / double(load_.done));
  if (load_.held_back) printf("  ticks in which an endpoint waited for its reposts: %llu\n", (unsigned long long)load_.held_back);
  auto cycles = [](uint64_t ps) { return double(ps) / 8000.0; };
  const HostPeer::CreditTimes &trip = host_.queue_round_trip, &wait = host_.credit_wait;
  if (trip.count)
    printf("MEASURE queue_credit_round_trip %.1f cycles, worst %.1f, %llu credits\n",
           cycles(trip.total_ps) / double(trip.count), cycles(trip.worst_ps), (unsigned long long)trip.count);
  if (wait.count)
    printf("MEASURE host_frame_credit_wait %.1f cycles, worst %.1f\n", cycles(wait.total_ps) / double(wait.count),
           cycles(wait.worst_ps));

  // SRAM words at the pins from the first header to the last completion,
  // against 70 % of one word a cycle at 125 MHz.
  uint64_t sram_words = load_.sram_at_done - load_.sram_at_start;
  uint64_t fragments = load_.frames_at_done - load_.frames_at_start;
  double sram_rate = done_us > 0 ? double(sram_words) / done_us : 0;
  if (load_.rts_sent) printf("MEASURE rendezvous_messages %llu count\n", (unsigned long long)load_.rts_sent);
  printf("MEASURE network_fragments %llu count\n", (unsigned long long)fragments);
  if (fragments) printf("MEASURE sram_words_per_fragment %.2f words\n", double(sram_words) / double(fragments));
  printf("MEASURE sram_word_rate %.2f M/s\n", sram_rate);

  auto bar = [&](const char *name, double value, double limit, bool above, const char *unit) {
    bool met = above ? value >= limit : value <= limit;
    printf("BAR %s %.3f %s, limit %.3f: %s\n", name, value, unit, limit, met ? "met" : "NOT MET");
    if (!met && load_line_) fail(*load_line_, std::string(name) + " misses its bar");
  };
  bar("header_rate", header_rate, load_.bar_rate, true, "M/s");
  bar("sram_word_rate", sram_rate, kSramWordsPerUs, false, "M/s");
  if (load_.unexpected || load_.rts_every) bar("completion_rate", done_rate, load_.bar_completion, true, "M/s");
  if (load_.unexpected) return;

  // In a mixed run only the eager messages are timed, and reported without a bar.
  std::vector<double> sorted = load_.latencies_ns;
  std::sort(sorted.begin(), sorted.end());
  if (sorted.empty()) {
    if (load_line_) fail(*load_line_, "no latency measured");
    return;
  }
  auto mean_of = [](const std::vector<double> &values) {
    double total = 0;
    for (double value : values) total += value;
    return total / double(values.size());
  };
  auto over_bar = [&](const std::vector<double> &values) {
    return size_t(values.end() - std::upper_bound(values.begin(), values.end(), load_.bar_latency_ns));
  };
  printf("MEASURE latency_mean %.1f ns\n", mean_of(sorted));
  printf("MEASURE latency_p99 %.1f ns\n", sorted[sorted.size() * 99 / 100]);
  printf("MEASURE latency_worst %.1f ns\n", sorted.back());

  // even and odd endpoints apart
  std::array<size_t, 2> parity_over{};
  for (int parity = 0; parity < 2; ++parity) {
    std::vector<double> values = load_.parity_latencies_ns[size_t(parity)];
    if (values.empty()) continue;
    std::sort(values.begin(), values.end());
    const char *name = parity ? "odd" : "even";
    printf("MEASURE latency_mean_%s %.1f ns\n", name, mean_of(values));
    printf("MEASURE latency_p99_%s %.1f ns\n", name, values[values.size() * 99 / 100]);
    printf("MEASURE latency_worst_%s %.1f ns\n", name, values.back());
    parity_over[size_t(parity)] = over_bar(values);
  }
  printf("MEASURE host_control_frames %llu count\n",
         (unsigned long long)(host_link_.counters().rx_frames_by_type[kCtrl] - load_.control_frames_at_start));
  printf("  worst latency for the header that ended at %.3f us\n", double(load_.worst_header_ps) / 1e6);
  size_t over = over_bar(sorted);
  if (over) printf("  messages over the latency bar: %zu (even %zu, odd %zu)\n", over, parity_over[0], parity_over[1]);
  if (!load_.rts_every) bar("latency_worst", sorted.back(), load_.bar_latency_ns, false, "ns");

  stages_.report();
  if (load_.one_bin) bin_report();
}

// The SRAM window ends with the last completion.
void CaseRunner::load_note_done() {
  load_.sram_at_done = sram_reads_ + sram_writes_;
  load_.frames_at_done = network_frames();
}

// A receive armed for reposting is posted again as soon as it completes.
void CaseRunner::repost(int endpoint, int handle) {
  auto armed = reposts_.find(handle);
  if (armed == reposts_.end()) return;
  if (--armed->second <= 0) reposts_.erase(armed);
  auto it = posts_.find(handle);
  if (it == posts_.end() || it->second.post.endpoint != endpoint) return;
  scoreboard_.count("reposts");
  host_.post(it->second.post);
}

// A load that reposts with each header, or with each message handed to the chip, takes a
// handle that has completed, or was never used, so that no handle is posted twice.
void CaseRunner::load_repost(int endpoint) {
  auto &handles = load_.free_handles[size_t(endpoint)];
  if (handles.empty()) {
    if (load_line_) fail(*load_line_, "no free handle for a repost on endpoint " + std::to_string(endpoint));
    return;
  }
  int handle = handles.front();
  handles.pop_front();
  load_.handle_tag[handle] = post_for_load(endpoint, handle, load_tag(endpoint));
}

// COUNTERS AND ERROR CAPTURE

long CaseRunner::counter_value(const std::string &name) {
  const LinkPeer::Counters &net = net_link_.counters();
  const LinkPeer::Counters &host = host_link_.counters();
  if (name == "net.retrains") return long(net.trainings);
  if (name == "host.retrains") return long(host.trainings);
  if (name == "net.replays") return long(net.replays);
  if (name == "host.replays") return long(host.replays);
  if (name == "net.crc_damaged") return long(net.crc_damaged);
  if (name == "host.crc_damaged") return long(host.crc_damaged);
  if (name == "net.naks_seen") return long(net.naks_seen);
  if (name == "host.naks_seen") return long(host.naks_seen);
  if (name == "net.ctrl_lost") return long(net.ctrl_lost);
  if (name == "host.ctrl_lost") return long(host.ctrl_lost);
  if (name == "net.rx_bad") return long(net.rx_bad_frames);
  if (name == "host.rx_bad") return long(host.rx_bad_frames);
  if (name == "net.ctrl_corrupted") return long(net.ctrl_corrupted);
  if (name == "host.ctrl_corrupted") return long(host.ctrl_corrupted);
  if (name == "net.ctrl_credits_ignored") return long(net.ctrl_credits_ignored);
  if (name == "net.ack_timeouts") return long(net.ack_timeouts);
  if (name == "host.ack_timeouts") return long(host.ack_timeouts);
  if (name == "rerequests") return long(net_.rerequests);
  if (name == "fins") return long(net_.fins);
  if (name == "jobs_replaced") return long(net_.jobs_replaced);
  if (name == "responses_lost") return long(net_.responses_lost);
  if (name.rfind("host.posted_credits.", 0) == 0) return host_.posted_credits(atoi(name.c_str() + 20) & 15);
  return scoreboard_.counter(name);
}

// EP_COUNTER[e][k] as the model and the peers count it, since the last clear.
uint64_t CaseRunner::endpoint_count(int e, int k) {
  const EndpointCounts &c = scoreboard_.model.counts(e);
  std::string ep = ".ep" + std::to_string(e);
  uint64_t value = 0;
  switch (k) {
    case 0: value = c.matched; break;
    case 1: value = c.stored; break;
    case 2: value = c.posts; break;
    case 3: value = c.cancels_found; break;
    case 4: value = c.cancels_not_found; break;
    case 5: value = c.truncations; break;
    case 6: value = c.gets + c.rerequests; break;
    case 7: value = c.rerequests; break;
    case 8: value = c.fins; break;
    case 9: value = c.threshold_errors; break;
    case 10:
      // Every response the engine took and did not land was dropped as late.
      value = net_.responses_received[size_t(e)] - uint64_t(scoreboard_.counter("lands.rendezvous" + ep));
      break;
    case 11: value = uint64_t(scoreboard_.counter("dropped" + ep)); break;
  }
  return value;
}

// LINK_COUNTER[l][k] for the counters that a peer can see exactly.
uint64_t CaseRunner::link_count(int link, int k) {
  const LinkPeer::Counters &c = (link ? host_link_ : net_link_).counters();
  switch (k) {
    // A frame that our peer cut by entering training is dropped and starts a NAK
    case 0: return c.crc_damaged + c.ctrl_corrupted + c.frames_cut;
    case 1: return c.nak_episodes + c.frames_cut;
    case 2: return c.naks_started;
    case 4: return c.trainings;
  }
  return 0;
}

void CaseRunner::clear_counts(uint32_t bits) {
  for (int e = 0; e < kEndpoints && (bits & 1); ++e)
    for (int k = 0; k < 12; ++k) endpoint_base_[size_t(e)][size_t(k)] = endpoint_count(e, k);
  for (int l = 0; l < 2 && (bits & 2); ++l)
    for (int k = 0; k < 6; ++k) link_base_[size_t(l)][size_t(k)] = link_count(l, k);
  if (bits & 4) scoreboard_.model.clear_errors();
}

bool CaseRunner::register_value(int address, uint32_t &value) {
  auto saturate = [](uint64_t count) { return uint32_t(std::min<uint64_t>(count, 0xFFFFFFFFull)); };
  if (address >= 0x0100 && address < 0x0140 && address % 4 == 0) {
    int e = (address - 0x0100) / 4;
    value = saturate(endpoint_count(e, 0) - endpoint_base_[size_t(e)][0]);
    return true;
  }
  if (address >= 0x0400 && address < 0x0800 && address % 4 == 0) {
    int e = (address - 0x0400) / 0x40, k = (address % 0x40) / 4;
    value = k < 12 ? saturate(endpoint_count(e, k) - endpoint_base_[size_t(e)][size_t(k)]) : 0;
    return true;
  }
  if (address >= 0x0280 && address < 0x02C0 && address % 4 == 0) {
    int l = (address - 0x0280) / 0x20, k = (address % 0x20) / 4;
    if (k != 0 && k != 1 && k != 2 && k != 4) return false;
    value = saturate(link_count(l, k) - link_base_[size_t(l)][size_t(k)]);
    return true;
  }
  const std::vector<ErrorReport> &reported = scoreboard_.model.reported();
  switch (address) {
    case 0x0300:
      value = reported.empty() ? 0 : uint32_t(reported[0].code << 24 | reported[0].endpoint);
      return true;
    case 0x0304:
    case 0x0308:
      if (reported.empty()) {
        value = 0;
        return true;
      }
      value = address == 0x0304 ? reported[0].field0 : reported[0].field1;
      return reported[0].fields_known;
    case 0x030C:
      value = reported.empty() ? 0 : saturate(reported.size() - 1);
      return true;
  }
  return false;
}

// EVENT TRACE

void CaseRunner::trace_start(int detail) {
  trace_running_ = true;
  trace_start_detail_ = detail;
  for (auto &pushes : trace_pushes_) pushes.clear();
  for (int e = 0; e < kEndpoints; ++e) trace_outcome_start_[size_t(e)] = scoreboard_.model.outcomes[size_t(e)].size();
  trace_frames_start_ = net_.get_requests + net_.fins;
}

// Reads TRACE_STATUS, then every entry from the oldest on. The trace must be
// stopped first, so that no entry changes under the reads.
void CaseRunner::trace_read() {
  RegAccess lost;
  RegExpect lost_answer;
  lost.request_tag = next_request_tag_++ & 255;
  lost.address = kRegTraceLost;
  lost_answer.on_answer = [this](const RegData &data) { trace_lost_ = data.data; };
  host_.reg_access(lost, lost_answer);

  RegAccess status;
  RegExpect expect;
  status.request_tag = next_request_tag_++ & 255;
  status.address = kRegTraceStatus;
  expect.on_answer = [this](const RegData &data) {
    if (data.data & 1) {
      fail(*trace_line_, "the trace is still running");
      return;
    }
    int next = int(data.data >> 16) & (kTraceEntries - 1);
    bool wrapped = (data.data >> 2) & 1;
    int count = wrapped ? kTraceEntries : next;
    int first = wrapped ? next : 0;
    trace_entries_.assign(size_t(count), {0, 0});
    trace_answers_ = 0;
    if (count == 0) {
      fail(*trace_line_, "the trace holds no entry");
      return;
    }
    for (int i = 0; i < count; ++i) {
      for (int word = 0; word < 2; ++word) {
        RegAccess read;
        RegExpect entry;
        read.request_tag = next_request_tag_++ & 255;
        read.address = kRegTraceEntries + 8 * ((first + i) % kTraceEntries) + 4 * word;
        entry.on_answer = [this, i, word](const RegData &answer) {
          trace_entries_[size_t(i)][size_t(word)] = answer.data;
          if (++trace_answers_ == 2 * trace_entries_.size()) trace_compare();
        };
        host_.reg_access(read, entry);
      }
    }
  };
  host_.reg_access(status, expect);
}

// Entries of one kind are in order. Queue pushes must match the commit probe,
// match results the model, and frames to the network chip its count of them.
void CaseRunner::trace_compare() {
  std::array<std::vector<uint32_t>, kEndpoints> pushes, results;
  std::array<uint32_t, 16> last_time{};
  std::array<bool, 16> seen{};
  uint64_t frames = 0;
  char text[200];
  auto problem = [&](size_t i, const std::string &what) {
    snprintf(text, sizeof text, "trace entry %zu (%08x %08x): ", i, trace_entries_[i][0], trace_entries_[i][1]);
    fail(*trace_line_, text + what);
  };
  for (size_t i = 0; i < trace_entries_.size(); ++i) {
    uint32_t word0 = trace_entries_[i][0], detail = trace_entries_[i][1];
    int kind = int(word0 >> 28), endpoint = int(word0 >> 24) & 15;
    uint32_t time = word0 & 0xFFFFFFu;
    if (seen[size_t(kind)] && ((time - last_time[size_t(kind)]) & 0xFFFFFFu) >= 0x800000u)
      return problem(i, "time runs back against the entry of its kind before it");
    seen[size_t(kind)] = true;
    last_time[size_t(kind)] = time;
    if (i == 0 && trace_entries_.size() < size_t(kTraceEntries) && (kind != 15 || detail != uint32_t(trace_start_detail_)))
      return problem(i, "the oldest entry is not the start entry " + std::to_string(trace_start_detail_));
    if (kind == 1) {
      int queue_kind = int(detail >> 29);
      pushes[size_t(endpoint)].push_back(queue_kind == kOpPost || queue_kind == kOpCancel ? detail : detail & 0xE0003FFFu);
    } else if (kind == 3) {
      results[size_t(endpoint)].push_back(detail);
    } else if (kind == 6) {
      ++frames;
    } else if (kind < 1 || (kind > 9 && kind != 15)) {
      return problem(i, "unknown event kind");
    }
  }

  if (plant_trace_) {
    for (auto &list : trace_pushes_)
      if (!list.empty()) {
        list.front() ^= 1;
        break;
      }
    plant_trace_ = false;
  }
  // Events the trace lost may be missing, each counted in TRACE_LOST.
  uint64_t missing = 0;
  auto subsequence = [&](size_t want_count, size_t got_count, const std::function<bool(size_t, size_t)> &same,
                         const std::function<std::string(size_t, size_t)> &describe) {
    size_t w = 0;
    for (size_t g = 0; g < got_count; ++g) {
      size_t from = w;
      while (w < want_count && !same(w, g)) ++w;
      if (w == want_count) {
        fail(*trace_line_, "trace: " + describe(from, g));
        return;
      }
      missing += w - from;
      ++w;
    }
    missing += want_count - w;
  };
  for (int e = 0; e < kEndpoints; ++e) {
    const std::vector<uint32_t> &want = trace_pushes_[size_t(e)];
    const std::vector<uint32_t> &got = pushes[size_t(e)];
    subsequence(
        want.size(), got.size(), [&](size_t w, size_t g) { return want[w] == got[g]; },
        [&](size_t w, size_t g) {
          return "queue push " + std::to_string(g) + " of endpoint " + std::to_string(e) + " is " + hex_text(got[g]) +
                 ", the commit probe saw " + (w < want.size() ? hex_text(want[w]) : std::string("no more"));
        });

    const std::vector<Outcome> &outcomes = scoreboard_.model.outcomes[size_t(e)];
    size_t first = std::min(trace_outcome_start_[size_t(e)], outcomes.size());
    const std::vector<uint32_t> &seen = results[size_t(e)];
    subsequence(
        outcomes.size() - first, seen.size(),
        [&](size_t w, size_t g) {
          const Outcome &o = outcomes[first + w];
          return int(seen[g] >> 29) == o.kind && int(seen[g] >> 26 & 7) == o.outcome &&
                 (o.outcome == 1 || o.outcome == 6 || int(seen[g] & 0x7FFF) == o.handle);
        },
        [&](size_t w, size_t g) {
          std::string model = "no more";
          if (first + w < outcomes.size()) {
            const Outcome &o = outcomes[first + w];
            model = "kind " + std::to_string(o.kind) + " outcome " + std::to_string(o.outcome) + " handle " +
                    std::to_string(o.handle);
          }
          return "match result " + std::to_string(g) + " of endpoint " + std::to_string(e) + " is " +
                 hex_text(seen[g]) + ", the model has " + model;
        });
  }
  uint64_t want_frames = net_.get_requests + net_.fins - trace_frames_start_;
  if (frames > want_frames)
    fail(*trace_line_, "trace holds " + std::to_string(frames) + " frames to the network chip, the network peer got " +
                           std::to_string(want_frames));
  else
    missing += want_frames - frames;
  if (missing > trace_lost_)
    fail(*trace_line_, "trace misses " + std::to_string(missing) + " events of the kinds compared, TRACE_LOST counts " +
                           std::to_string(trace_lost_));
  scoreboard_.count("trace.entries", long(trace_entries_.size()));
}

// PIN SHIM

Word CaseRunner::peer_word(int link, uint64_t now_ps) {
  if (link == 0) {
    net_.now_ps = now_ps;
    net_.pump();
    return net_link_.next_tx_word();
  }
  host_.now_ps = now_ps;
  host_.pump();
  return host_link_.next_tx_word();
}

// A load run counts a receive as posted once its POST has been committed, so a
// message never aims at a post still waiting in the host bridge.
void CaseRunner::probe(int endpoint, int kind, const Key &key, bool any_source, bool any_tag, int handle) {
  scoreboard_.probe(endpoint, kind, key, any_source, any_tag, handle);
  if (trace_running_ && endpoint >= 0 && endpoint < kEndpoints) {
    uint32_t detail = uint32_t(kind) << 29 | (key.tag & 0x3FFFu);
    if (kind == kOpPost || kind == kOpCancel) detail |= uint32_t(handle & 0x7FFF) << 14;
    trace_pushes_[size_t(endpoint)].push_back(detail);
  }
  bool load_post = load_.active && !load_.unexpected && kind == kOpPost && key.communicator == load_.communicator;
  if (load_.active && load_.unexpected && kind == kOpRts && key.communicator == 2) {
    // Every RTS of this load is unexpected, and a post takes it once it is stored.
    Post p;
    p.endpoint = endpoint;
    p.handle = 0x4000 + endpoint * 512 + int(key.tag % 512);
    p.key = key;
    p.address = 0x200000000000ull | (uint64_t(p.handle) << 16);
    p.length = load_.buffer;
    host_.post(p);
  }
  if (load_post && ((load_.endpoints >> endpoint) & 1) && !load_.blockers.count(uint64_t(endpoint) << 32 | key.tag))
    load_.posted_tags[size_t(endpoint)].push_back(key.tag);
  if (load_post && ((load_.one_bin >> endpoint) & 1)) {
    ++load_.bin_posts;
    if (exact_bin(key, load_.salt) != load_.bins[size_t(endpoint)]) ++load_.bin_strays;
  }
}

void CaseRunner::stage(int stage, int endpoint, uint64_t now_ps) {
  if (load_.active) stages_.event(stage, endpoint, now_ps);
}

// RESULT

// Every pool back at its size, less what the model says is still held.
std::string CaseRunner::credit_problems() {
  std::array<int, kEndpoints> unexpected{}, posted{};
  for (int e = 0; e < kEndpoints; ++e) {
    unexpected[size_t(e)] = int(scoreboard_.model.unexpected_entries(e));
    posted[size_t(e)] = int(scoreboard_.model.posted_entries(e));
  }
  return net_.end_checks(unexpected) + host_.end_checks(posted);
}

void CaseRunner::finish(bool passed_checks) {
  if (finished_) return;
  finished_ = true;
  std::string problems = scoreboard_.final_checks();
  if (passed_checks && failures_.empty() && scoreboard_.quiet()) problems += credit_problems();
  if (scoreboard_.counter("core_resets") > 0 && host_flushes_ == 0)
    problems += "the host link never flushed after the core reset\n";
  if (scoreboard_.checks_suspended())
    problems += "checks still suspended: a link domain reset must be followed by a core reset\n";
  if (core_reset_requested_) problems += "a CONTROL write asked for a core reset that never came\n";
  for (const LinkPeer *link : {&net_link_, &host_link_})
    if (!link->may_nak() && link->counters().nak_episodes > 0)
      problems += link->name() + ": the engine dropped and NAKed frames " + std::to_string(link->counters().nak_episodes) +
                  " times with nothing damaged and no retrain\n";
  if (scoreboard_.counter("probe.pushes") == 0 && scoreboard_.probe_mode &&
      scoreboard_.counter("sent.POST") + scoreboard_.counter("sent.EAGER") > 0)
    problems += "the commit probe saw no queue push\n";

  bool passed = failures_.empty() && scoreboard_.errors().empty() && problems.empty();
  printf("---- %s at %.3f us\n", case_name_.c_str(), double(now_ps_) / 1e6);
  for (const auto &counter : scoreboard_.counters())
    printf("  %-24s %ld\n", counter.first.c_str(), counter.second);
  printf("  network link: trainings %llu replays %llu ack-timeouts %llu bad frames %llu\n",
         (unsigned long long)net_link_.counters().trainings, (unsigned long long)net_link_.counters().replays,
         (unsigned long long)net_link_.counters().ack_timeouts, (unsigned long long)net_link_.counters().rx_bad_frames);
  printf("  host link: trainings %llu replays %llu ack-timeouts %llu bad frames %llu\n",
         (unsigned long long)host_link_.counters().trainings, (unsigned long long)host_link_.counters().replays,
         (unsigned long long)host_link_.counters().ack_timeouts, (unsigned long long)host_link_.counters().rx_bad_frames);
  for (const std::string &text : failures_) printf("  FAIL %s\n", text.c_str());
  for (const std::string &text : scoreboard_.errors()) printf("  ERROR %s\n", text.c_str());
  for (const std::string &text : scoreboard_.notes()) printf("  NOTE %s (checks suspended)\n", text.c_str());
  if (!problems.empty()) printf("  END CHECKS\n%s", problems.c_str());
  printf("CASE %s %s\n", case_name_.c_str(), passed ? "PASSED" : "FAILED");
  fflush(stdout);
  exit_code_ = passed ? 0 : 1;
}

}  // namespace tme
