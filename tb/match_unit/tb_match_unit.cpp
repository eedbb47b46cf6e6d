#include <algorithm>
#include <cctype>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vmatch_unit.h"
#include "verilated.h"
#include "verilated_syms.h"

#include "match_model.h"

// PACKED LAYOUTS
// queue_entry_t is 84 bits and match_result_t 98 bits; element [0] of each
// packed pair sits in the low bits.
static const int ENTRY_BITS = 84;
static const int RESULT_BITS = 98;
// Each endpoint takes one operation into its input register; the endpoint
// queues themselves are in the queue store, outside the unit.
static const int QUEUE_INPUT = 1;
static const int UNIT_ENTRIES = 1024;
static const double CORE_HZ = 125e6;

// The unit may clear its 512 bins of an endpoint, one a cycle, after reset and
// keeps empty low meanwhile.
static const uint64_t RESET_CLEAR_CYCLES = 512;

static void put_bits(uint32_t *words, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit & 31);
    if ((value >> i) & 1)
      words[bit >> 5] |= mask;
    else
      words[bit >> 5] &= ~mask;
  }
}

static uint64_t get_bits(const uint32_t *words, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    value |= (uint64_t)((words[bit >> 5] >> (bit & 31)) & 1) << i;
  }
  return value;
}

struct Seen {
  int kind, outcome;
  uint16_t handle;
  int unexpected_index;
  bool unexpected_rts, any_source, any_tag;
  Key key;
};

static Seen unpack_result(const uint32_t *words, int endpoint) {
  int base = endpoint * RESULT_BITS;
  Seen seen;
  seen.key.tag = (uint32_t)get_bits(words, base + 0, 32);
  seen.key.source = (uint16_t)get_bits(words, base + 32, 16);
  seen.key.communicator = (uint16_t)get_bits(words, base + 48, 16);
  seen.any_tag = get_bits(words, base + 64, 1);
  seen.any_source = get_bits(words, base + 65, 1);
  seen.unexpected_rts = get_bits(words, base + 66, 1);
  seen.unexpected_index = (int)get_bits(words, base + 67, 10);
  seen.handle = (uint16_t)get_bits(words, base + 77, 15);
  seen.outcome = (int)get_bits(words, base + 92, 3);
  seen.kind = (int)get_bits(words, base + 95, 3);
  return seen;
}

static void pack_entry(uint32_t *words, int endpoint, const Operation &op) {
  int base = endpoint * ENTRY_BITS;
  put_bits(words, base + 0, 15, op.handle);
  put_bits(words, base + 15, 1, op.any_tag);
  put_bits(words, base + 16, 1, op.any_source);
  put_bits(words, base + 17, 32, op.key.tag);
  put_bits(words, base + 49, 16, op.key.source);
  put_bits(words, base + 65, 16, op.key.communicator);
  put_bits(words, base + 81, 3, op.kind);
}

static std::string key_text(const Key &key) {
  char text[48];
  snprintf(text, sizeof text, "(0x%04x,0x%04x,0x%08x)", key.communicator, key.source, key.tag);
  return text;
}

// TEST ABORT
struct Abort : std::runtime_error {
  explicit Abort(const std::string &what) : std::runtime_error(what) {}
};

// OPERATION RECORDS
struct Explicit {
  bool present = false;
  int outcome = -1;
  long handle = -1;
  int wild = -1;
  bool has_key = false;
  Key key;
};

struct Record {
  Operation op;
  Expected expected;
  Explicit explicit_result;
  std::string label;       // u=@name
  std::string time_label;  // time=name
  std::string where;       // file:line, or random op number
  int section = -1;
  uint64_t push_cycle = 0;
  bool during_pass = false;     // searched while a renumbering pass ran
  bool held_renumbered = false;  // its held candidate was renumbered mid-search
  bool took_cursor = false;      // it removed the entry under the renumbering cursor
  bool one_step = false;         // a receive posted into an empty posted list
  bool committed = false;
  uint64_t commit_cycle = 0;
};

struct SectionStats {
  std::string name;
  long count[2] = {0, 0};
  bool started[2] = {false, false};
  uint64_t first_push[2] = {0, 0};
  uint64_t last_result[2] = {0, 0};
  bool reported = false;
};

// RANDOM STIMULUS
struct RandomPlan {
  long ops = 0;
  double violate = 0.0;
  bool wide_keys = false;
  std::vector<uint16_t> communicators, sources;
  std::vector<uint32_t> tags;
};

// RENUMBERING PROBE
// Internal signals of one endpoint, made readable by public.vlt.
static const char *const PROBE_SIGNALS[] = {"rn_active",    "rn_write_go", "rn_cursor",  "search_load", "search_valid",
                                            "commit_start", "is_header",   "cand_valid", "cand_index"};
enum {
  RN_ACTIVE, RN_WRITE_GO, RN_CURSOR, SEARCH_LOAD, SEARCH_VALID, COMMIT_START, IS_HEADER, CAND_VALID, CAND_INDEX, PROBES
};

struct Probe {
  std::vector<const VerilatedVar *> signal;
  std::string missing;  // empty when every signal was found

  uint32_t read(int which) const {
    const VerilatedVar *var = signal[which];
    switch (var->vltype()) {
    case VLVT_UINT8: return *static_cast<const uint8_t *>(var->datap());
    case VLVT_UINT16: return *static_cast<const uint16_t *>(var->datap());
    default: return *static_cast<const uint32_t *>(var->datap());
    }
  }
};

// PIPELINE PROBE
// Commit, list and flag timing of one endpoint, also made readable by public.vlt.
static const char *const PIPELINE_SIGNALS[] = {"c_active", "c_first",     "c_settle", "search_finished",
                                               "rn_read_go", "rn_phase",  "c_entry",  "newest",
                                               "number_last", "rn_value", "init_busy"};
enum {
  C_ACTIVE, C_FIRST, C_SETTLE, SEARCH_FINISHED, RN_READ_GO, RN_PHASE, C_ENTRY, NEWEST, NUMBER_LAST, RN_VALUE,
  INIT_BUSY, PIPELINE_PROBES
};

// Posted entries as the unit holds them, in posting order, updated in the
// first step of each commit.
struct ShadowEntry {
  bool live = false;
  uint16_t handle = 0;
  uint16_t number = 0;
  bool numbered = false;
  uint64_t inserted = 0;  // cycle of its commit start
  int previous = -1, next = -1;
};

struct CommitEvent {
  uint64_t start = 0;
  int outcome = 0;
  int kind = 0;
  uint16_t handle = 0;
  bool one_step = false;
  int entry = -1;           // posted entry inserted or removed
  int cursor_after = -2;    // expected cursor after the first step, -1 for the end of the pass
  std::string where;
};

// Collisions of a renumbering read or a pass start with a commit start, by
// what the commit does
enum { MEET_CURSOR, MEET_PREDECESSOR, MEET_SUCCESSOR, MEET_NEWEST, MEET_OLDEST, MEET_REMOVAL, MEET_INSERTION,
       MEET_UNEXPECTED, MEET_OTHER, MEETINGS };
static const char *const MEETING_NAMES[] = {"cursor",  "predecessor", "successor",  "newest", "oldest",
                                            "removal", "insertion",   "unexpected", "other"};

struct PipelineStats {
  long commits = 0;  // commit starts since reset
  long results = 0;  // results taken since reset
  uint64_t last_one_step = 0;
  bool one_step_seen = false;
  bool was_active = false;
  uint64_t pass_start = 0;
  std::deque<CommitEvent> events;
  std::vector<ShadowEntry> entries = std::vector<ShadowEntry>(UNIT_ENTRIES);
  std::map<uint16_t, int> entry_of_handle;
  int oldest = -1, newest = -1;
  bool empty_next = false;  // empty as the flip-flop must show it in the next cycle
  bool empty_known = false;

  long one_step = 0;
  long settle_held = 0;
  long read_meets[MEETINGS] = {};
  long start_meets[MEETINGS] = {};
  long cursor_header = 0, cursor_cancel = 0, cursor_end = 0;
  long empty_rises = 0, empty_falls = 0, empty_reset = 0;
};

struct RenumberStats {
  long passes = 0;
  long writes = 0;
  long pass_writes = 0;  // numbers rewritten by the running or last pass
  long headers_during_pass = 0;
  long headers_held_renumbered = 0;
  long headers_took_cursor = 0;
  bool was_active = false;
  long loads = 0;    // searches started since reset
  long results = 0;  // results taken since reset
};

struct EndpointState {
  EndpointModel model;
  std::deque<Record> pending;      // directed operations not yet presented
  std::deque<Record> outstanding;  // accepted, result not yet taken
  bool presenting = false;
  Record current;
  double ready_probability = 1.0;
  double gap_probability = 0.0;
  uint64_t pace = 0;  // least cycles between two queue entries
  uint64_t last_push = 0;
  uint64_t longest_latency = 0;

  // random generation
  long random_left = 0;
  long random_count = 0;
  bool drain_requested = false;

  // result bookkeeping
  std::set<int> live_indexes;
  std::deque<std::string> history;
  long results = 0;
  long outcome_count[8] = {0, 0, 0, 0, 0, 0, 0, 0};
  size_t most_posted = 0, most_unexpected = 0;
  long refused_results = 0;
  long refused_predicted = 0;
  long refused_pulses = 0;
  bool holding = false;
  uint32_t held_words[4] = {0, 0, 0, 0};
  uint64_t head_valid_cycle = 0;
  bool head_valid_seen = false;

  // empty tracking
  bool busy = false;
  uint64_t busy_changed = 0;
  uint64_t last_progress = 0;

  Probe probe;
  RenumberStats renumber;
  Probe pipeline_probe;
  PipelineStats pipeline;
};

class Bench {
public:
  explicit Bench(uint64_t seed) : rng(seed) {
    dut = std::make_unique<Vmatch_unit>();
    find_probes();
  }

  void run_file(const std::string &path);
  int errors = 0;

private:
  std::unique_ptr<Vmatch_unit> dut;
  std::mt19937_64 rng;
  uint64_t cycle = 0;
  uint64_t checks_quiet_until = 0;
  bool ready_seen_since_reset = false;
  bool empty_seen_since_reset = false;
  uint64_t reset_start = 0, reset_end = 0;
  int split = 512;
  EndpointState endpoints[2];
  RandomPlan plan;
  std::map<std::string, long> labels;
  std::map<long, int> index_of_entry;
  std::map<std::string, uint64_t> latency;
  std::map<std::string, uint64_t> result_cycle, commit_cycle;
  std::vector<SectionStats> sections;
  int current_section = -1;
  uint64_t timeout_cycles = 200000;
  bool trace = getenv("MATCH_TRACE") != nullptr;
  std::string file_name;

  // case file
  std::vector<std::string> lines;
  std::vector<int> line_numbers;

  void error(const char *format, ...);
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng); }
  uint64_t bits(int width) { return rng() & ((width >= 64) ? ~0ull : ((1ull << width) - 1)); }

  void reset(int length);
  void step(bool in_reset = false);
  void find_probes();
  void sample_probe(int endpoint);
  void need_probe(int endpoint, const std::string &directive);
  void await_renumbering(int which, long rewrites);
  void report_renumbering();
  void find_signals(Probe &probe, int endpoint, const char *const *names, int count);
  void sample_pipeline(int endpoint, bool in_reset, bool accepted);
  void commit_started(int endpoint, Record &record);
  void first_step(int endpoint, CommitEvent &event);
  void list_settled(int endpoint, CommitEvent &event);
  void renumbering_write(int endpoint, int entry, uint16_t value);
  void check_order(int endpoint, int entry);
  int meeting(int endpoint, const Record &record, int cursor, bool pass_start);
  void report_pipeline();
  void drain();
  void check_progress();
  void accept(int endpoint, Record record);
  void check_result(int endpoint, const Seen &seen, Record &record);
  bool fetch(int endpoint);
  Operation generate(int endpoint);
  Operation drain_operation(int endpoint);
  void report_sections();

  void execute(size_t first, size_t last, std::map<std::string, long> &variables);
  void execute_line(const std::vector<std::string> &tokens, int line);
  void operation_line(const std::vector<std::string> &tokens, int line);
  void random_line(const std::vector<std::string> &tokens);
  long value(const std::string &token);
};

void Bench::error(const char *format, ...) {
  char text[1024];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  printf("ERROR cycle %llu: %s\n", (unsigned long long)cycle, text);
  errors++;
  if (errors >= 10) throw Abort("too many errors");
}

// CLOCKING

void Bench::reset(int length) {
  for (int endpoint = 0; endpoint < 2; endpoint++) {
    EndpointState &state = endpoints[endpoint];
    state.model.clear();
    state.outstanding.clear();
    state.presenting = false;
    state.live_indexes.clear();
    state.holding = false;
    state.head_valid_seen = false;
    state.refused_pulses = state.refused_predicted = state.refused_results = 0;
    state.busy = false;
    state.busy_changed = cycle;
    state.renumber.loads = state.renumber.results = 0;
    state.renumber.was_active = false;
    PipelineStats &pipeline = state.pipeline;
    pipeline.commits = pipeline.results = 0;
    pipeline.one_step_seen = pipeline.was_active = false;
    pipeline.events.clear();
    pipeline.entries.assign(UNIT_ENTRIES, ShadowEntry());
    pipeline.entry_of_handle.clear();
    pipeline.oldest = pipeline.newest = -1;
  }
  dut->rst = 1;
  reset_start = cycle;
  for (int i = 0; i < length; i++) step(true);
  dut->rst = 0;
  reset_end = cycle;
  ready_seen_since_reset = false;
  empty_seen_since_reset = false;
  for (auto &state : endpoints) state.busy_changed = cycle;
  checks_quiet_until = cycle + 4;
}

bool Bench::fetch(int endpoint) {
  EndpointState &state = endpoints[endpoint];
  if (!state.pending.empty()) {
    state.current = state.pending.front();
    state.pending.pop_front();
    return true;
  }
  if (state.random_left > 0 || (state.drain_requested && state.model.holds_entries())) {
    Record record;
    if (state.random_left > 0) {
      record.op = generate(endpoint);
      state.random_left--;
      record.where = "random op " + std::to_string(state.random_count++);
    } else {
      record.op = drain_operation(endpoint);
      record.where = "drain op";
    }
    record.section = current_section;
    state.current = record;
    return true;
  }
  return false;
}

void Bench::step(bool in_reset) {
  uint32_t *entry_words = dut->queue_entry.data();

  // DRIVE
  uint8_t valid = 0, ready = 0;
  for (int endpoint = 0; endpoint < 2; endpoint++) {
    EndpointState &state = endpoints[endpoint];
    if (in_reset) {
      // Offer an operation during reset to see that nothing is accepted
      Operation probe;
      probe.kind = KIND_POST;
      pack_entry(entry_words, endpoint, probe);
      valid |= 1 << endpoint;
      continue;
    }
    bool paced = state.pace && cycle < state.last_push + state.pace;
    if (!state.presenting && !paced && uniform() >= state.gap_probability) state.presenting = fetch(endpoint);
    if (state.presenting) {
      pack_entry(entry_words, endpoint, state.current.op);
      valid |= 1 << endpoint;
    }
    if (uniform() < state.ready_probability) ready |= 1 << endpoint;
  }
  dut->queue_valid = valid;
  dut->result_ready = ready;
  dut->split = split;
  dut->clk = 0;
  dut->eval();

  // SAMPLE
  uint8_t queue_ready = dut->queue_ready;
  uint8_t result_valid = dut->result_valid;
  uint8_t empty = dut->empty;
  uint8_t refused = dut->refused;
  const uint32_t *result_words = dut->result.data();
  bool checking = !in_reset && cycle >= checks_quiet_until;

  if (in_reset) {
    // Outputs registered before a synchronous reset are still visible in its first cycle
    if (queue_ready) error("queue_ready=%d while rst is high", queue_ready);
    if (result_valid && cycle > reset_start) error("result_valid=%d in the second or later cycle of rst", result_valid);
  } else {
    if (queue_ready == 3 && !ready_seen_since_reset) {
      ready_seen_since_reset = true;
      for (auto &state : endpoints)
        if (!state.busy) state.busy_changed = cycle;
      if (cycle != reset_end)
        printf("queue_ready came up %llu cycles after reset\n", (unsigned long long)(cycle - reset_end));
    }
    if (dut->empty == 3 && !empty_seen_since_reset) {
      empty_seen_since_reset = true;
      if (cycle != reset_end) printf("empty came up %llu cycles after reset\n", (unsigned long long)(cycle - reset_end));
    }
  }

  for (int endpoint = 0; endpoint < 2; endpoint++)
    sample_pipeline(endpoint, in_reset, !in_reset && (((valid & queue_ready) >> endpoint) & 1));

  for (int endpoint = 0; endpoint < 2 && !in_reset; endpoint++) {
    EndpointState &state = endpoints[endpoint];
    sample_probe(endpoint);
    bool valid_here = (result_valid >> endpoint) & 1;
    bool ready_here = (ready >> endpoint) & 1;
    // Unpacking costs more than the model, so it is skipped while no result is offered
    Seen seen{};
    uint32_t words[4] = {0, 0, 0, 0};
    if (valid_here) {
      seen = unpack_result(result_words, endpoint);
      for (int i = 0; i < 4; i++) {
        int width = std::min(32, RESULT_BITS - 32 * i);
        words[i] = (uint32_t)get_bits(result_words, endpoint * RESULT_BITS + 32 * i, width);
      }
    }

    // valid and result held while stalled
    if (state.holding) {
      if (!valid_here)
        error("endpoint %d: result_valid dropped while result_ready was low", endpoint);
      else if (memcmp(words, state.held_words, sizeof words) != 0)
        error("endpoint %d: result changed while result_ready was low", endpoint);
    }
    state.holding = valid_here && !ready_here;
    memcpy(state.held_words, words, sizeof words);

    // refused pulses
    if ((refused >> endpoint) & 1) {
      state.refused_pulses++;
      if (state.refused_pulses > state.refused_predicted)
        error("endpoint %d: refused pulse %ld, but only %ld refused operations were queued", endpoint,
              state.refused_pulses, state.refused_predicted);
    }

    // queue room
    if (checking && ready_seen_since_reset && !((queue_ready >> endpoint) & 1) &&
        (int)state.outstanding.size() < QUEUE_INPUT)
      error("endpoint %d: queue_ready low with only %zu operations outstanding", endpoint,
            state.outstanding.size());

    // empty flag
    bool busy = !state.outstanding.empty() || state.model.holds_entries();
    if (busy != state.busy) {
      state.busy = busy;
      state.busy_changed = cycle;
    }
    bool empty_here = (empty >> endpoint) & 1;
    if (checking && busy && cycle >= state.busy_changed + 2 && empty_here)
      error("endpoint %d: empty is high with %zu operations outstanding, %zu posted, %zu unexpected",
            endpoint, state.outstanding.size(), state.model.posted.size(), state.model.unexpected.size());
    if (checking && !busy && cycle >= state.busy_changed + 16 && cycle >= reset_end + RESET_CLEAR_CYCLES + 16 &&
        !empty_here)
      error("endpoint %d: empty still low %llu cycles after the endpoint drained", endpoint,
            (unsigned long long)(cycle - state.busy_changed));

    // results
    if (valid_here && !state.head_valid_seen) {
      state.head_valid_seen = true;
      state.head_valid_cycle = cycle;
    }
    if (valid_here && ready_here) {
      if (state.outstanding.empty()) {
        error("endpoint %d: result %s/%s with no operation outstanding", endpoint, kind_name(seen.kind),
              outcome_name(seen.outcome));
      } else {
        Record record = state.outstanding.front();
        state.outstanding.pop_front();
        state.renumber.results++;
        if (state.pipeline_probe.missing.empty()) {
          state.pipeline.results++;
          if (!record.committed)
            error("endpoint %d: %s: result taken before its commit started", endpoint, record.where.c_str());
        }
        check_result(endpoint, seen, record);
      }
      state.head_valid_seen = false;
      state.last_progress = cycle;
    }
  }

  // ACCEPT
  for (int endpoint = 0; endpoint < 2 && !in_reset; endpoint++) {
    EndpointState &state = endpoints[endpoint];
    if (((valid & queue_ready) >> endpoint) & 1) {
      accept(endpoint, state.current);
      state.presenting = false;
      state.last_push = cycle;
      state.last_progress = cycle;
    }
  }

  dut->clk = 1;
  dut->eval();
  cycle++;
}

// RENUMBERING

void Bench::find_signals(Probe &probe, int endpoint, const char *const *names, int count) {
  std::string scope_name = "TOP.match_unit.g_endpoint[" + std::to_string(endpoint) + "].u_endpoint";
  const VerilatedScope *scope = Verilated::threadContextp()->scopeFind(scope_name.c_str());
  for (int which = 0; which < count; which++) {
    const VerilatedVar *var = scope ? scope->varFind(names[which]) : nullptr;
    if (var && var->vltype() != VLVT_UINT8 && var->vltype() != VLVT_UINT16 && var->vltype() != VLVT_UINT32)
      var = nullptr;
    if (!var) probe.missing += (probe.missing.empty() ? "" : ", ") + scope_name + "." + names[which];
    probe.signal.push_back(var);
  }
}

void Bench::find_probes() {
  for (int endpoint = 0; endpoint < 2; endpoint++) {
    find_signals(endpoints[endpoint].probe, endpoint, PROBE_SIGNALS, PROBES);
    find_signals(endpoints[endpoint].pipeline_probe, endpoint, PIPELINE_SIGNALS, PIPELINE_PROBES);
  }
}

void Bench::need_probe(int endpoint, const std::string &directive) {
  const Probe &probe = endpoints[endpoint].probe;
  if (probe.missing.empty()) return;
  error("%s on endpoint %d cannot run, the model does not expose %s", directive.c_str(), endpoint,
        probe.missing.c_str());
  throw Abort("renumbering state not readable");
}

void Bench::sample_probe(int endpoint) {
  EndpointState &state = endpoints[endpoint];
  const Probe &probe = state.probe;
  if (!probe.missing.empty()) return;
  RenumberStats &stats = state.renumber;

  bool active = probe.read(RN_ACTIVE);
  bool write = probe.read(RN_WRITE_GO);
  if (active && !stats.was_active) {
    stats.passes++;
    stats.pass_writes = 0;
  }
  stats.was_active = active;
  if (write) {
    stats.writes++;
    stats.pass_writes++;
  }

  // The running search belongs to the operation loaded last
  if (probe.read(SEARCH_VALID) && probe.read(IS_HEADER)) {
    long position = stats.loads - 1 - stats.results;
    if (position < 0 || position >= (long)state.outstanding.size()) {
      error("endpoint %d: a header search runs for operation %ld, but only %zu are outstanding", endpoint,
            stats.loads - 1, state.outstanding.size());
    } else {
      Record &record = state.outstanding[position];
      if (active) record.during_pass = true;
      bool on_candidate = probe.read(CAND_VALID) && probe.read(RN_CURSOR) == probe.read(CAND_INDEX);
      if (write && on_candidate) record.held_renumbered = true;
      if (active && on_candidate && probe.read(COMMIT_START)) record.took_cursor = true;
    }
  }
  if (probe.read(SEARCH_LOAD)) stats.loads++;
}

// With rewrites below zero, run until a new pass starts. Otherwise run until
// the running pass has rewritten that many numbers, or has ended.
void Bench::await_renumbering(int which, long rewrites) {
  long passes[2] = {endpoints[0].renumber.passes, endpoints[1].renumber.passes};
  uint64_t quiet_since = cycle;
  for (;;) {
    bool reached = true;
    for (int endpoint = 0; endpoint < 2; endpoint++) {
      const RenumberStats &stats = endpoints[endpoint].renumber;
      if (!((which >> endpoint) & 1)) continue;
      if (rewrites < 0 && stats.passes == passes[endpoint]) reached = false;
      if (rewrites >= 0 && stats.was_active && stats.pass_writes < rewrites) reached = false;
    }
    if (reached) return;

    bool busy = false;
    for (auto &state : endpoints)
      busy |= state.presenting || !state.pending.empty() || !state.outstanding.empty() || state.random_left > 0;
    if (busy) quiet_since = cycle;
    if (cycle - quiet_since > timeout_cycles) {
      error("renumbering did not reach the awaited point within %llu cycles of the last operation",
            (unsigned long long)timeout_cycles);
      throw Abort("renumbering stalled");
    }
    step();
    check_progress();
  }
}

void Bench::report_renumbering() {
  for (int endpoint = 0; endpoint < 2; endpoint++) {
    const EndpointState &state = endpoints[endpoint];
    if (!state.probe.missing.empty()) {
      printf("renumbering endpoint %d: not observed, missing %s\n", endpoint, state.probe.missing.c_str());
      continue;
    }
    const RenumberStats &stats = state.renumber;
    printf("renumbering endpoint %d: %ld passes, %ld numbers rewritten, %ld headers searched during a pass, "
           "%ld with their held candidate renumbered, %ld took the entry under the cursor\n",
           endpoint, stats.passes, stats.writes, stats.headers_during_pass, stats.headers_held_renumbered,
           stats.headers_took_cursor);
  }
}

// COMMIT PIPELINE

static bool number_below(uint16_t lower, uint16_t higher) { return (int16_t)(uint16_t)(higher - lower) > 0; }

static bool removes_posted(int outcome) { return outcome == OUT_MATCHED || outcome == OUT_CANCELLED; }

static bool changes_table(int outcome) {
  return outcome == OUT_MATCHED || outcome == OUT_CANCELLED || outcome == OUT_POSTED || outcome == OUT_UNEXPECTED ||
         outcome == OUT_TOOK;
}

void Bench::sample_pipeline(int endpoint, bool in_reset, bool accepted) {
  EndpointState &state = endpoints[endpoint];
  const Probe &probe = state.pipeline_probe;
  if (!probe.missing.empty()) return;
  PipelineStats &pipeline = state.pipeline;
  auto read = [&](int which) { return probe.read(which); };

  // EMPTY FLAG
  // The flag is a register of the endpoint's terms, and the handshake that
  // takes an operation clears it at the same edge.
  bool empty_here = (dut->empty >> endpoint) & 1;
  if (pipeline.empty_known) {
    if (empty_here != pipeline.empty_next)
      error("endpoint %d: empty is %d, the terms of the last cycle give %d", endpoint, empty_here,
            pipeline.empty_next);
    if (in_reset || read(INIT_BUSY)) pipeline.empty_reset += !empty_here;
  }
  bool clear = !in_reset && !read(INIT_BUSY) && !read(C_ACTIVE) && state.outstanding.empty() &&
               !state.model.holds_entries() && !accepted;
  if (pipeline.empty_known && empty_here && !clear) pipeline.empty_falls++;
  if (pipeline.empty_known && !empty_here && clear) pipeline.empty_rises++;
  pipeline.empty_next = clear;
  pipeline.empty_known = true;
  if (in_reset) return;

  // PASS START
  bool active = state.probe.missing.empty() && state.probe.read(RN_ACTIVE);
  if (trace && endpoint == 0 && (active || state.probe.read(COMMIT_START)))
    printf("trace %llu: active %d commit %d read %d write %d phase %u cursor %u c_active %d settle %d finished %d\n",
           (unsigned long long)cycle, active, state.probe.read(COMMIT_START), read(RN_READ_GO),
           state.probe.read(RN_WRITE_GO), read(RN_PHASE), state.probe.read(RN_CURSOR), read(C_ACTIVE), read(C_SETTLE),
           read(SEARCH_FINISHED));
  if (active && !pipeline.was_active) {
    pipeline.pass_start = cycle - 1;
    if (pipeline.one_step_seen && pipeline.pass_start > pipeline.last_one_step &&
        pipeline.pass_start <= pipeline.last_one_step + 2)
      error("endpoint %d: renumbering pass starts %llu cycles after a receive posted into an empty list", endpoint,
            (unsigned long long)(pipeline.pass_start - pipeline.last_one_step));
    int cursor = (int)state.probe.read(RN_CURSOR);
    if (cursor != pipeline.newest)
      error("endpoint %d: renumbering pass starts at entry %d, the newest receive is in entry %d", endpoint, cursor,
            pipeline.newest);
    if (!pipeline.events.empty() && pipeline.events.back().start == cycle - 1) {
      long position = pipeline.commits - 1 - pipeline.results;
      if (position >= 0 && position < (long)state.outstanding.size())
        pipeline.start_meets[meeting(endpoint, state.outstanding[position], cursor, true)]++;
    }
  }
  pipeline.was_active = active;

  // RENUMBERING WRITE
  if (state.probe.missing.empty() && state.probe.read(RN_WRITE_GO)) {
    if (read(C_ACTIVE)) error("endpoint %d: renumbering write while a commit runs", endpoint);
    renumbering_write(endpoint, (int)state.probe.read(RN_CURSOR), (uint16_t)read(RN_VALUE));
  }

  // FIRST AND SECOND STEP
  for (auto &event : pipeline.events) {
    if (event.start + 1 == cycle) first_step(endpoint, event);
    if (event.start + 2 == cycle) list_settled(endpoint, event);
  }
  while (!pipeline.events.empty() && pipeline.events.front().start + 2 <= cycle) pipeline.events.pop_front();

  // SETTLE WAIT
  if (read(C_SETTLE) && !read(C_ACTIVE) && read(SEARCH_FINISHED)) pipeline.settle_held++;

  // COMMIT START
  if (state.probe.missing.empty() && state.probe.read(COMMIT_START)) {
    long position = pipeline.commits - pipeline.results;
    pipeline.commits++;
    if (position < 0 || position >= (long)state.outstanding.size()) {
      error("endpoint %d: commit start %ld, but only %zu operations are outstanding", endpoint, pipeline.commits,
            state.outstanding.size());
      return;
    }
    Record &record = state.outstanding[position];
    if (read(RN_READ_GO))
      pipeline.read_meets[meeting(endpoint, record, (int)state.probe.read(RN_CURSOR), false)]++;
    commit_started(endpoint, record);
  }
}

// What a commit does to the posted list beside a renumbering read or a pass
// start, seen from the cursor
int Bench::meeting(int endpoint, const Record &record, int cursor, bool pass_start) {
  const PipelineStats &pipeline = endpoints[endpoint].pipeline;
  int outcome = record.expected.outcome;
  if (outcome == OUT_POSTED) return MEET_INSERTION;
  if (outcome == OUT_UNEXPECTED || outcome == OUT_TOOK) return MEET_UNEXPECTED;
  if (!removes_posted(outcome)) return MEET_OTHER;
  auto found = pipeline.entry_of_handle.find(record.expected.handle);
  if (found == pipeline.entry_of_handle.end()) return MEET_OTHER;
  int entry = found->second;
  if (pass_start) {
    if (entry == pipeline.newest) return MEET_NEWEST;
    if (entry == pipeline.oldest) return MEET_OLDEST;
    return MEET_REMOVAL;
  }
  if (entry == cursor) return MEET_CURSOR;
  if (cursor >= 0 && cursor < UNIT_ENTRIES && entry == pipeline.entries[cursor].previous) return MEET_PREDECESSOR;
  if (cursor >= 0 && cursor < UNIT_ENTRIES && entry == pipeline.entries[cursor].next) return MEET_SUCCESSOR;
  return MEET_REMOVAL;
}

void Bench::commit_started(int endpoint, Record &record) {
  PipelineStats &pipeline = endpoints[endpoint].pipeline;
  record.committed = true;
  record.commit_cycle = cycle;

  // A one-step commit keeps the next commit off for its step and its settle cycle
  if (pipeline.one_step_seen && cycle <= pipeline.last_one_step + 2)
    error("endpoint %d: %s: commit starts %llu cycles after a receive posted into an empty list", endpoint,
          record.where.c_str(), (unsigned long long)(cycle - pipeline.last_one_step));
  if (record.one_step) {
    pipeline.one_step++;
    pipeline.one_step_seen = true;
    pipeline.last_one_step = cycle;
  }

  CommitEvent event;
  event.start = cycle;
  event.outcome = record.expected.outcome;
  event.kind = record.op.kind;
  event.handle = record.expected.handle;
  event.one_step = record.one_step;
  event.where = record.where;
  pipeline.events.push_back(event);
}

void Bench::first_step(int endpoint, CommitEvent &event) {
  EndpointState &state = endpoints[endpoint];
  PipelineStats &pipeline = state.pipeline;
  const Probe &probe = state.pipeline_probe;
  if (changes_table(event.outcome) && !probe.read(C_FIRST))
    error("endpoint %d: %s: c_first is low in the cycle after the commit start", endpoint, event.where.c_str());
  int entry = (int)probe.read(C_ENTRY);

  // INSERTION
  if (event.outcome == OUT_POSTED) {
    if (entry < 0 || entry >= UNIT_ENTRIES || pipeline.entries[entry].live) {
      error("endpoint %d: %s: receive posted into entry %d, which is in use", endpoint, event.where.c_str(), entry);
      return;
    }
    ShadowEntry &fresh = pipeline.entries[entry];
    fresh = ShadowEntry();
    fresh.live = true;
    fresh.handle = event.handle;
    fresh.inserted = event.start;
    fresh.previous = pipeline.newest;
    if (pipeline.newest >= 0) pipeline.entries[pipeline.newest].next = entry;
    if (pipeline.oldest < 0) pipeline.oldest = entry;
    pipeline.newest = entry;
    pipeline.entry_of_handle[event.handle] = entry;
    event.entry = entry;
    return;
  }

  // REMOVAL
  if (!removes_posted(event.outcome)) return;
  auto found = pipeline.entry_of_handle.find(event.handle);
  if (found == pipeline.entry_of_handle.end()) {
    error("endpoint %d: %s: removed receive %u was never seen posted", endpoint, event.where.c_str(), event.handle);
    return;
  }
  int removed = found->second;
  if (entry != removed)
    error("endpoint %d: %s: commit removes entry %d, receive %u is in entry %d", endpoint, event.where.c_str(), entry,
          event.handle, removed);
  ShadowEntry &gone = pipeline.entries[removed];
  bool on_cursor = state.probe.missing.empty() && state.probe.read(RN_ACTIVE) &&
                   (int)state.probe.read(RN_CURSOR) == removed;
  if (on_cursor) event.cursor_after = gone.previous;
  if (gone.previous >= 0)
    pipeline.entries[gone.previous].next = gone.next;
  else
    pipeline.oldest = gone.next;
  if (gone.next >= 0)
    pipeline.entries[gone.next].previous = gone.previous;
  else
    pipeline.newest = gone.previous;
  if (gone.previous >= 0 && gone.next >= 0) check_order(endpoint, gone.next);
  pipeline.entry_of_handle.erase(found);
  gone = ShadowEntry();
  event.entry = removed;
}

// One cycle after the first step the list registers show the commit
void Bench::list_settled(int endpoint, CommitEvent &event) {
  EndpointState &state = endpoints[endpoint];
  PipelineStats &pipeline = state.pipeline;
  const Probe &probe = state.pipeline_probe;

  if (event.outcome == OUT_POSTED && event.entry >= 0) {
    ShadowEntry &fresh = pipeline.entries[event.entry];
    if ((int)probe.read(NEWEST) != event.entry)
      error("endpoint %d: %s: newest is entry %u after posting into entry %d", endpoint, event.where.c_str(),
            probe.read(NEWEST), event.entry);
    fresh.number = (uint16_t)probe.read(NUMBER_LAST);
    fresh.numbered = true;
    check_order(endpoint, event.entry);
  }

  // CURSOR MOVE
  if (event.cursor_after == -2) return;
  bool active = state.probe.read(RN_ACTIVE);
  int cursor = (int)state.probe.read(RN_CURSOR);
  if (event.cursor_after == -1) {
    pipeline.cursor_end++;
    if (active) error("endpoint %d: %s: the pass goes on after removing the oldest receive under the cursor",
                      endpoint, event.where.c_str());
  } else if (!active || cursor != event.cursor_after) {
    error("endpoint %d: %s: cursor is entry %d (pass %s) after removing the entry under it, its predecessor is %d",
          endpoint, event.where.c_str(), cursor, active ? "running" : "ended", event.cursor_after);
  }
  if (event.kind == KIND_CANCEL)
    pipeline.cursor_cancel++;
  else
    pipeline.cursor_header++;
}

void Bench::renumbering_write(int endpoint, int entry, uint16_t value) {
  PipelineStats &pipeline = endpoints[endpoint].pipeline;
  if (entry < 0 || entry >= UNIT_ENTRIES || !pipeline.entries[entry].live) {
    error("endpoint %d: renumbering writes entry %d, which holds no receive", endpoint, entry);
    return;
  }
  ShadowEntry &written = pipeline.entries[entry];
  if (written.inserted >= pipeline.pass_start)
    error("endpoint %d: renumbering writes entry %d, posted after the pass started", endpoint, entry);
  if (written.numbered && number_below(value, written.number))
    error("endpoint %d: renumbering lowers entry %d from %u to %u", endpoint, entry, written.number, value);
  written.number = value;
  written.numbered = true;
  check_order(endpoint, entry);
}

// Post numbers rise along the posting order
void Bench::check_order(int endpoint, int entry) {
  const PipelineStats &pipeline = endpoints[endpoint].pipeline;
  const ShadowEntry &here = pipeline.entries[entry];
  if (!here.numbered) return;
  if (here.previous >= 0) {
    const ShadowEntry &older = pipeline.entries[here.previous];
    if (older.numbered && !number_below(older.number, here.number))
      error("endpoint %d: receive %u (entry %d, number %u) is posted after receive %u (entry %d, number %u)",
            endpoint, here.handle, entry, here.number, older.handle, here.previous, older.number);
  }
  if (here.next >= 0) {
    const ShadowEntry &newer = pipeline.entries[here.next];
    if (newer.numbered && !number_below(here.number, newer.number))
      error("endpoint %d: receive %u (entry %d, number %u) is posted before receive %u (entry %d, number %u)",
            endpoint, here.handle, entry, here.number, newer.handle, here.next, newer.number);
  }
}

void Bench::report_pipeline() {
  for (int endpoint = 0; endpoint < 2; endpoint++) {
    const EndpointState &state = endpoints[endpoint];
    if (!state.pipeline_probe.missing.empty()) {
      printf("pipeline endpoint %d: not observed, missing %s\n", endpoint, state.pipeline_probe.missing.c_str());
      continue;
    }
    const PipelineStats &stats = state.pipeline;
    std::string reads, starts;
    for (int which = 0; which < MEETINGS; which++) {
      reads += " " + std::string(MEETING_NAMES[which]) + " " + std::to_string(stats.read_meets[which]);
      starts += " " + std::string(MEETING_NAMES[which]) + " " + std::to_string(stats.start_meets[which]);
    }
    printf("pipeline endpoint %d: %ld one-step commits, %ld settle cycles holding a finished search; "
           "read meets commit:%s; pass starts with commit:%s; cursor moved by %ld headers and %ld cancels, "
           "%ld at the oldest; empty rose %ld and fell %ld times, low %ld cycles in reset and clearing\n",
           endpoint, stats.one_step, stats.settle_held, reads.c_str(), starts.c_str(), stats.cursor_header,
           stats.cursor_cancel, stats.cursor_end, stats.empty_rises, stats.empty_falls, stats.empty_reset);
  }
}

// MODEL AND CHECKS

void Bench::accept(int endpoint, Record record) {
  EndpointState &state = endpoints[endpoint];
  record.push_cycle = cycle;
  if (record.op.kind == KIND_POST && state.model.handle_live(record.op.handle))
    throw std::runtime_error(record.where + ": the case posts a handle that is still posted");
  bool posted_none = state.model.posted.empty();
  record.expected = state.model.apply(record.op);
  const Expected &expected = record.expected;
  record.one_step = posted_none && expected.outcome == OUT_POSTED;
  if (expected.outcome == OUT_REFUSED) state.refused_predicted++;
  state.outcome_count[expected.outcome]++;
  state.most_posted = std::max(state.most_posted, state.model.posted.size());
  state.most_unexpected = std::max(state.most_unexpected, state.model.unexpected.size());

  // The case file's own expectation must agree with the model
  const Explicit &stated = record.explicit_result;
  if (stated.present) {
    bool agree = stated.outcome == expected.outcome;
    if (stated.handle >= 0 && stated.handle != expected.handle) agree = false;
    if (stated.wild >= 0 && stated.wild != (expected.any_source * 2 + expected.any_tag)) agree = false;
    if (stated.has_key && !(stated.key == expected.key)) agree = false;
    if (!agree)
      error("%s: case expects %s h=%ld, model predicts %s h=%u wild=%d%d", record.where.c_str(),
            outcome_name(stated.outcome), stated.handle, outcome_name(expected.outcome), expected.handle,
            expected.any_source, expected.any_tag);
  }
  if (!record.label.empty()) {
    if (expected.outcome == OUT_UNEXPECTED) {
      labels[record.label] = expected.entry;
    } else if (expected.outcome == OUT_TOOK) {
      auto found = labels.find(record.label);
      if (found == labels.end() || found->second != expected.entry)
        error("%s: case expects the post to take @%s, model takes another message", record.where.c_str(),
              record.label.c_str());
    }
  }

  if (record.section >= 0 && !sections[record.section].started[endpoint]) {
    sections[record.section].started[endpoint] = true;
    sections[record.section].first_push[endpoint] = cycle;
  }
  state.outstanding.push_back(record);
}

void Bench::check_result(int endpoint, const Seen &seen, Record &record) {
  EndpointState &state = endpoints[endpoint];
  const Expected &expected = record.expected;
  std::vector<std::string> problems;
  char text[256];

  if (seen.kind != expected.kind) {
    snprintf(text, sizeof text, "kind %s, expected %s", kind_name(seen.kind), kind_name(expected.kind));
    problems.push_back(text);
  }
  if (seen.outcome != expected.outcome) {
    snprintf(text, sizeof text, "outcome %s, expected %s", outcome_name(seen.outcome),
             outcome_name(expected.outcome));
    problems.push_back(text);
  } else {
    int outcome = expected.outcome;
    bool check_handle = outcome == OUT_MATCHED || outcome == OUT_POSTED || outcome == OUT_TOOK ||
                        outcome == OUT_CANCELLED || outcome == OUT_NOT_FOUND;
    bool check_key = outcome == OUT_MATCHED || outcome == OUT_UNEXPECTED || outcome == OUT_TOOK;
    bool check_wild = outcome == OUT_MATCHED || outcome == OUT_TOOK;
    if (check_handle && seen.handle != expected.handle) {
      snprintf(text, sizeof text, "handle %u, expected %u", seen.handle, expected.handle);
      problems.push_back(text);
    }
    if (check_key && !(seen.key == expected.key)) {
      snprintf(text, sizeof text, "key %s, expected %s", key_text(seen.key).c_str(),
               key_text(expected.key).c_str());
      problems.push_back(text);
    }
    if (check_wild && (seen.any_source != expected.any_source || seen.any_tag != expected.any_tag)) {
      snprintf(text, sizeof text, "wildcards %d%d, expected %d%d", seen.any_source, seen.any_tag,
               expected.any_source, expected.any_tag);
      problems.push_back(text);
    }
    int low = endpoint == 0 ? 0 : split;
    int high = endpoint == 0 ? split : UNIT_ENTRIES;
    if (outcome == OUT_UNEXPECTED) {
      if (seen.unexpected_index < low || seen.unexpected_index >= high) {
        snprintf(text, sizeof text, "unexpected index %d outside the partition %d..%d", seen.unexpected_index,
                 low, high - 1);
        problems.push_back(text);
      } else if (state.live_indexes.count(seen.unexpected_index)) {
        snprintf(text, sizeof text, "unexpected index %d is already in use", seen.unexpected_index);
        problems.push_back(text);
      } else {
        state.live_indexes.insert(seen.unexpected_index);
        index_of_entry[expected.entry] = seen.unexpected_index;
      }
    }
    if (outcome == OUT_TOOK) {
      auto found = index_of_entry.find(expected.entry);
      int want = found == index_of_entry.end() ? -1 : found->second;
      if (seen.unexpected_index != want) {
        snprintf(text, sizeof text, "took unexpected index %d, expected %d", seen.unexpected_index, want);
        problems.push_back(text);
      }
      if (seen.unexpected_rts != expected.unexpected_rts) {
        snprintf(text, sizeof text, "unexpected_kind %d, expected %d", seen.unexpected_rts,
                 expected.unexpected_rts);
        problems.push_back(text);
      }
      if (want >= 0) state.live_indexes.erase(want);
      index_of_entry.erase(expected.entry);
    }
  }

  if (expected.outcome == OUT_REFUSED) state.refused_results++;
  state.results++;
  if (record.op.kind == KIND_EAGER || record.op.kind == KIND_RTS) {
    if (record.during_pass) state.renumber.headers_during_pass++;
    if (record.held_renumbered) state.renumber.headers_held_renumbered++;
    if (record.took_cursor) state.renumber.headers_took_cursor++;
  }

  if (!problems.empty()) {
    std::string joined;
    for (auto &problem : problems) joined += (joined.empty() ? "" : "; ") + problem;
    printf("MISMATCH endpoint %d, %s: %s\n  %s\n  operations before it on this endpoint, oldest first:\n", endpoint,
           record.where.c_str(), describe(record.op).c_str(), joined.c_str());
    for (auto &line : state.history) printf("    %s\n", line.c_str());
    error("endpoint %d result mismatch", endpoint);
  }

  char line[256];
  snprintf(line, sizeof line, "%s: %s -> %s", record.where.c_str(), describe(record.op).c_str(),
           outcome_name(expected.outcome));
  state.history.push_back(line);
  if (state.history.size() > 12) state.history.pop_front();

  uint64_t latency_cycles = state.head_valid_cycle - record.push_cycle;
  state.longest_latency = std::max(state.longest_latency, latency_cycles);
  if (!record.time_label.empty()) {
    latency[record.time_label] = latency_cycles;
    result_cycle[record.time_label] = state.head_valid_cycle;
    commit_cycle[record.time_label] = record.commit_cycle;
    printf("latency %s: %llu cycles from queue entry to result (endpoint %d, %s)\n", record.time_label.c_str(),
           (unsigned long long)latency_cycles, endpoint, outcome_name(seen.outcome));
  }
  if (record.section >= 0) {
    SectionStats &stats = sections[record.section];
    stats.count[endpoint]++;
    stats.last_result[endpoint] = cycle;
  }
}

void Bench::drain() {
  for (;;) {
    bool busy = false;
    for (auto &state : endpoints)
      busy |= state.presenting || !state.pending.empty() || !state.outstanding.empty() || state.random_left > 0 ||
              (state.drain_requested && state.model.holds_entries());
    if (!busy) break;
    step();
    check_progress();
  }
  for (auto &state : endpoints) state.drain_requested = false;

  // settle, then the refused count and the empty flag
  for (int i = 0; i < 20; i++) step();
  for (int endpoint = 0; endpoint < 2; endpoint++) {
    EndpointState &state = endpoints[endpoint];
    if (state.refused_pulses != state.refused_results)
      error("endpoint %d: %ld refused pulses for %ld refused results", endpoint, state.refused_pulses,
            state.refused_results);
  }
  report_sections();
}

void Bench::check_progress() {
  for (int endpoint = 0; endpoint < 2; endpoint++) {
    EndpointState &state = endpoints[endpoint];
    bool waiting = state.presenting || !state.outstanding.empty();
    if (waiting && cycle - state.last_progress > timeout_cycles) {
      error("endpoint %d made no progress for %llu cycles (%zu outstanding, presenting %d, queue_ready %d)",
            endpoint, (unsigned long long)timeout_cycles, state.outstanding.size(), state.presenting,
            (dut->queue_ready >> endpoint) & 1);
      throw Abort("hang");
    }
  }
}

void Bench::report_sections() {
  for (auto &stats : sections) {
    if (stats.reported) continue;
    stats.reported = true;
    for (int endpoint = 0; endpoint < 2; endpoint++) {
      if (stats.count[endpoint] == 0) continue;
      double span = (double)(stats.last_result[endpoint] - stats.first_push[endpoint] + 1);
      double per = span / stats.count[endpoint];
      printf("rate %s endpoint %d: %ld results in %.0f cycles, %.2f cycles a result, %.2f M results/s at 125 MHz\n",
             stats.name.c_str(), endpoint, stats.count[endpoint], span, per, CORE_HZ / per / 1e6);
    }
  }
  current_section = -1;
}

// RANDOM OPERATIONS

static const uint16_t DRAIN_HANDLE = 0x7fff;

Operation Bench::generate(int endpoint) {
  EndpointState &state = endpoints[endpoint];
  EndpointModel &model = state.model;
  Operation op;

  auto palette_key = [&]() {
    Key key;
    if (plan.wide_keys || uniform() < 0.03) {
      key.communicator = plan.communicators[rng() % plan.communicators.size()];
      key.source = bits(16);
      key.tag = bits(32);
      if (uniform() < 0.5) key.communicator = bits(16);
      return key;
    }
    key.communicator = plan.communicators[rng() % plan.communicators.size()];
    key.source = plan.sources[rng() % plan.sources.size()];
    key.tag = plan.tags[rng() % plan.tags.size()];
    return key;
  };
  auto new_handle = [&]() {
    uint16_t handle;
    do handle = bits(15);
    while (model.handle_live(handle));
    return handle;
  };

  // Alternate post-heavy and header-heavy stretches so lists grow and shrink
  bool post_heavy = ((state.random_count >> 8) & 1) == 0;
  double roll = uniform();
  double post_share = post_heavy ? 0.65 : 0.25;
  double header_share = post_heavy ? 0.13 : 0.50;
  if (roll < header_share) {
    op.kind = uniform() < 0.67 ? KIND_EAGER : KIND_RTS;
    op.key = palette_key();
  } else if (roll < header_share + post_share) {
    op.kind = KIND_POST;
    op.key = palette_key();
    double wild = uniform();
    op.any_source = wild >= 0.60 && wild < 0.75 ? true : wild >= 0.90;
    op.any_tag = wild >= 0.75;
    if (op.any_source) op.key.source = bits(16);
    if (op.any_tag) op.key.tag = bits(32);
    op.handle = new_handle();
  } else if (roll < header_share + post_share + 0.12) {
    op.kind = KIND_CANCEL;
    if (!model.posted.empty() && uniform() < 0.6) {
      auto receive = model.posted.begin();
      std::advance(receive, rng() % model.posted.size());
      op.key = receive->key;
      op.any_source = receive->any_source;
      op.any_tag = receive->any_tag;
      op.handle = receive->handle;
    } else {
      op.key = palette_key();
      op.any_source = uniform() < 0.3;
      op.any_tag = uniform() < 0.3;
      op.handle = new_handle();
    }
  } else {
    op.kind = KIND_CONT;
    op.key.communicator = bits(16);
    op.key.source = bits(16);
    op.key.tag = bits(32);
  }

  // Keep to the credits unless this operation is drawn to violate them
  if (model.would_refuse(op) && uniform() >= plan.violate) {
    if (op.kind == KIND_POST && !model.posted.empty()) {
      const PostedEntry &receive = model.posted.front();
      op.kind = KIND_CANCEL;
      op.key = receive.key;
      op.any_source = receive.any_source;
      op.any_tag = receive.any_tag;
      op.handle = receive.handle;
    } else if (op.kind != KIND_POST && !model.unexpected.empty()) {
      op.kind = KIND_POST;
      op.key = model.unexpected.front().key;
      op.any_source = op.any_tag = false;
      op.handle = new_handle();
    }
  }
  return op;
}

Operation Bench::drain_operation(int endpoint) {
  EndpointModel &model = endpoints[endpoint].model;
  Operation op;
  if (!model.posted.empty()) {
    const PostedEntry &receive = model.posted.front();
    op.kind = KIND_CANCEL;
    op.key = receive.key;
    op.any_source = receive.any_source;
    op.any_tag = receive.any_tag;
    op.handle = receive.handle;
  } else {
    op.kind = KIND_POST;
    op.key = model.unexpected.front().key;
    op.handle = DRAIN_HANDLE;
  }
  return op;
}

// CASE FILES

static long evaluate(const std::string &text, size_t &at, const std::map<std::string, long> &variables);

static long evaluate_atom(const std::string &text, size_t &at, const std::map<std::string, long> &variables) {
  while (at < text.size() && text[at] == ' ') at++;
  if (at >= text.size()) throw std::runtime_error("expression ends early: " + text);
  if (text[at] == '(') {
    at++;
    long inner = evaluate(text, at, variables);
    if (at >= text.size() || text[at] != ')') throw std::runtime_error("missing ) in " + text);
    at++;
    return inner;
  }
  if (text[at] == '-') {
    at++;
    return -evaluate_atom(text, at, variables);
  }
  if (isdigit((unsigned char)text[at])) {
    size_t used = 0;
    long number = std::stol(text.substr(at), &used, 0);
    at += used;
    return number;
  }
  size_t start = at;
  while (at < text.size() && (isalnum((unsigned char)text[at]) || text[at] == '_')) at++;
  std::string name = text.substr(start, at - start);
  auto found = variables.find(name);
  if (name.empty() || found == variables.end()) throw std::runtime_error("unknown name in " + text);
  return found->second;
}

static long evaluate_term(const std::string &text, size_t &at, const std::map<std::string, long> &variables) {
  long result = evaluate_atom(text, at, variables);
  for (;;) {
    while (at < text.size() && text[at] == ' ') at++;
    if (at >= text.size() || !strchr("*/%", text[at])) return result;
    char op = text[at++];
    long right = evaluate_atom(text, at, variables);
    if (op != '*' && right == 0) throw std::runtime_error("division by zero in " + text);
    result = op == '*' ? result * right : op == '/' ? result / right : result % right;
  }
}

static long evaluate(const std::string &text, size_t &at, const std::map<std::string, long> &variables) {
  long result = evaluate_term(text, at, variables);
  for (;;) {
    while (at < text.size() && text[at] == ' ') at++;
    if (at >= text.size() || (text[at] != '+' && text[at] != '-')) return result;
    char op = text[at++];
    long right = evaluate_term(text, at, variables);
    result = op == '+' ? result + right : result - right;
  }
}

static std::string substitute(const std::string &token, const std::map<std::string, long> &variables) {
  std::string out;
  size_t at = 0;
  while (at < token.size()) {
    size_t open = token.find('{', at);
    if (open == std::string::npos) {
      out += token.substr(at);
      break;
    }
    size_t close = token.find('}', open);
    if (close == std::string::npos) throw std::runtime_error("missing } in " + token);
    out += token.substr(at, open - at);
    std::string expression = token.substr(open + 1, close - open - 1);
    size_t position = 0;
    long result = evaluate(expression, position, variables);
    if (position != expression.size()) throw std::runtime_error("bad expression " + expression);
    out += std::to_string(result);
    at = close + 1;
  }
  return out;
}

static std::vector<std::string> split_words(const std::string &line) {
  std::string text = line.substr(0, line.find('#'));
  std::istringstream stream(text);
  std::vector<std::string> words;
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

long Bench::value(const std::string &token) {
  size_t used = 0;
  long number;
  try {
    number = std::stol(token, &used, 0);
  } catch (...) {
    throw std::runtime_error("not a number: " + token);
  }
  if (used != token.size()) throw std::runtime_error("not a number: " + token);
  return number;
}

void Bench::run_file(const std::string &path) {
  file_name = path.substr(path.find_last_of('/') + 1);
  std::ifstream input(path);
  if (!input) throw std::runtime_error("cannot open " + path);
  std::string text;
  int number = 0;
  while (std::getline(input, text)) {
    number++;
    if (split_words(text).empty()) continue;
    lines.push_back(text);
    line_numbers.push_back(number);
  }

  dut->split = split;
  dut->salt = 0;
  reset(8);

  std::map<std::string, long> variables;
  execute(0, lines.size(), variables);
  drain();
  report_renumbering();
  report_pipeline();

  for (int endpoint = 0; endpoint < 2; endpoint++) {
    EndpointState &state = endpoints[endpoint];
    printf("outcomes endpoint %d:", endpoint);
    for (int outcome = 0; outcome < 8; outcome++) printf(" %s %ld", outcome_name(outcome), state.outcome_count[outcome]);
    printf(", longest lists %zu posted and %zu unexpected, longest latency %llu cycles, %llu cycles in all\n",
           state.most_posted, state.most_unexpected, (unsigned long long)state.longest_latency,
           (unsigned long long)cycle);
  }
}

void Bench::execute(size_t first, size_t last, std::map<std::string, long> &variables) {
  for (size_t index = first; index < last; index++) {
    std::vector<std::string> tokens = split_words(lines[index]);
    if (tokens[0] == "repeat") {
      if (tokens.size() != 3) throw std::runtime_error("repeat takes a variable and a count");
      int depth = 1;
      size_t end = index + 1;
      for (; end < last; end++) {
        std::string head = split_words(lines[end])[0];
        if (head == "repeat") depth++;
        if (head == "end" && --depth == 0) break;
      }
      if (end >= last) throw std::runtime_error("repeat without end");
      long count = value(substitute(tokens[2], variables));
      for (long i = 0; i < count; i++) {
        variables[tokens[1]] = i;
        execute(index + 1, end, variables);
      }
      variables.erase(tokens[1]);
      index = end;
      continue;
    }
    for (auto &token : tokens) token = substitute(token, variables);
    execute_line(tokens, line_numbers[index]);
  }
}

static int endpoint_list(const std::string &token) {
  if (token == "*") return 3;
  if (token == "0") return 1;
  if (token == "1") return 2;
  throw std::runtime_error("endpoint must be 0, 1 or *: " + token);
}

void Bench::execute_line(const std::vector<std::string> &tokens, int line) {
  const std::string &word = tokens[0];
  auto need = [&](size_t count) {
    if (tokens.size() != count) throw std::runtime_error("line " + std::to_string(line) + ": wrong field count");
  };

  if (isdigit((unsigned char)word[0])) {
    operation_line(tokens, line);
  } else if (word == "wait") {
    need(1);
    drain();
  } else if (word == "drain") {
    need(1);
    for (auto &state : endpoints) state.drain_requested = true;
    drain();
  } else if (word == "idle") {
    need(2);
    drain();
    for (long i = value(tokens[1]); i > 0; i--) step();
  } else if (word == "run") {
    need(2);
    for (long i = value(tokens[1]); i > 0; i--) step();
  } else if (word == "pace") {
    need(3);
    int which = endpoint_list(tokens[1]);
    for (int endpoint = 0; endpoint < 2; endpoint++)
      if ((which >> endpoint) & 1) endpoints[endpoint].pace = value(tokens[2]);
  } else if (word == "ready" || word == "gaps") {
    need(3);
    int which = endpoint_list(tokens[1]);
    double probability = std::stod(tokens[2]);
    for (int endpoint = 0; endpoint < 2; endpoint++)
      if ((which >> endpoint) & 1) {
        if (word == "ready")
          endpoints[endpoint].ready_probability = probability;
        else
          endpoints[endpoint].gap_probability = probability;
      }
  } else if (word == "split" || word == "salt") {
    need(2);
    drain();
    for (int i = 0; i < 20 || (dut->empty != 3 && i < (int)RESET_CLEAR_CYCLES + 20); i++) step();
    for (int endpoint = 0; endpoint < 2; endpoint++) {
      if (endpoints[endpoint].model.holds_entries())
        throw std::runtime_error("line " + std::to_string(line) + ": " + word + " change while not empty");
      if (!((dut->empty >> endpoint) & 1)) error("endpoint %d: empty low before the %s change", endpoint, word.c_str());
    }
    long number = value(tokens[1]);
    if (word == "split") {
      if (number < 1 || number > 1023) throw std::runtime_error("split must be 1 to 1023");
      split = (int)number;
      endpoints[0].model.posted_capacity = endpoints[0].model.unexpected_capacity = split;
      endpoints[1].model.posted_capacity = endpoints[1].model.unexpected_capacity = UNIT_ENTRIES - split;
    } else {
      dut->salt = (uint32_t)number;
    }
    // Hold off traffic briefly after the change, which the unit uses to reset its free lists
    checks_quiet_until = cycle + 8;
    for (int i = 0; i < 8; i++) step();
    printf("%s set to %ld\n", word.c_str(), number);
  } else if (word == "reset") {
    need(2);
    printf("reset for %ld cycles with %zu and %zu operations outstanding, %zu and %zu not yet queued\n",
           value(tokens[1]), endpoints[0].outstanding.size(), endpoints[1].outstanding.size(),
           endpoints[0].pending.size(), endpoints[1].pending.size());
    for (auto &state : endpoints) state.pending.clear();
    reset((int)value(tokens[1]));
  } else if (word == "measure") {
    need(2);
    SectionStats stats;
    stats.name = tokens[1];
    sections.push_back(stats);
    current_section = (int)sections.size() - 1;
  } else if (word == "walk") {
    if (tokens.size() != 4 && tokens.size() != 6) throw std::runtime_error("walk FIRST LAST ENTRIES [max X]");
    drain();
    if (!latency.count(tokens[1]) || !latency.count(tokens[2])) {
      error("walk %s %s: latency not recorded", tokens[1].c_str(), tokens[2].c_str());
      return;
    }
    double per = ((double)latency[tokens[2]] - (double)latency[tokens[1]]) / (double)value(tokens[3]);
    printf("walk %s to %s: %.3f cycles an entry\n", tokens[1].c_str(), tokens[2].c_str(), per);
    if (tokens.size() == 6 && per > std::stod(tokens[5]) + 1e-9)
      error("walk %s to %s: %.3f cycles an entry, over %s", tokens[1].c_str(), tokens[2].c_str(), per,
            tokens[5].c_str());
  } else if (word == "compare") {
    need(6);
    drain();
    auto rate = [&](const std::string &name, int endpoint) {
      for (auto &stats : sections)
        if (stats.name == name && stats.count[endpoint] > 0)
          return stats.count[endpoint] / (double)(stats.last_result[endpoint] - stats.first_push[endpoint] + 1);
      return -1.0;
    };
    double measured = rate(tokens[1], (int)value(tokens[2]));
    double reference = rate(tokens[3], (int)value(tokens[4]));
    double ratio = measured / reference;
    printf("compare %s endpoint %s against %s endpoint %s: ratio %.3f\n", tokens[1].c_str(), tokens[2].c_str(),
           tokens[3].c_str(), tokens[4].c_str(), ratio);
    if (measured < 0 || reference < 0 || ratio < std::stod(tokens[5]))
      error("rate of %s endpoint %s is %.3f of %s endpoint %s, below %s", tokens[1].c_str(), tokens[2].c_str(),
            ratio, tokens[3].c_str(), tokens[4].c_str(), tokens[5].c_str());
  } else if (word == "limit") {
    need(4);
    drain();
    int endpoint = (int)value(tokens[2]);
    double most = std::stod(tokens[3]);
    bool found = false;
    for (auto &stats : sections) {
      if (stats.name != tokens[1] || stats.count[endpoint] == 0) continue;
      found = true;
      double per = (double)(stats.last_result[endpoint] - stats.first_push[endpoint] + 1) / stats.count[endpoint];
      if (per > most)
        error("%s endpoint %d: %.2f cycles a result, over the limit of %s", tokens[1].c_str(), endpoint, per,
              tokens[3].c_str());
    }
    if (!found) error("limit %s: no results measured on endpoint %d", tokens[1].c_str(), endpoint);
  } else if (word == "await") {
    bool pass = tokens.size() == 3 && tokens[1] == "renumbering";
    bool rewrites = tokens.size() == 4 && tokens[1] == "rewrites";
    if (!pass && !rewrites)
      throw std::runtime_error("line " + std::to_string(line) + ": await renumbering EP, or await rewrites EP N");
    int which = endpoint_list(tokens[2]);
    for (int endpoint = 0; endpoint < 2; endpoint++)
      if ((which >> endpoint) & 1) need_probe(endpoint, "await");
    await_renumbering(which, pass ? -1 : std::max(0L, value(tokens[3])));
  } else if (word == "renumbering") {
    if (tokens.size() < 3) throw std::runtime_error("line " + std::to_string(line) + ": renumbering EP NAME=MIN...");
    drain();
    int endpoint = (int)value(tokens[1]);
    if (endpoint != 0 && endpoint != 1) throw std::runtime_error("line " + std::to_string(line) + ": endpoint must be 0 or 1");
    need_probe(endpoint, word);
    const RenumberStats &stats = endpoints[endpoint].renumber;
    const std::map<std::string, long> counts = {{"passes", stats.passes},
                                                {"headers", stats.headers_during_pass},
                                                {"held", stats.headers_held_renumbered},
                                                {"cursor", stats.headers_took_cursor}};
    for (size_t i = 2; i < tokens.size(); i++) {
      size_t equals = tokens[i].find('=');
      std::string name = tokens[i].substr(0, equals);
      if (equals == std::string::npos || !counts.count(name))
        throw std::runtime_error("line " + std::to_string(line) + ": renumbering takes passes, headers, held or cursor");
      long least = value(tokens[i].substr(equals + 1));
      if (counts.at(name) < least)
        error("endpoint %d: renumbering count %s is %ld, below %ld", endpoint, name.c_str(), counts.at(name), least);
    }
  } else if (word == "apart") {
    need(4);
    drain();
    const std::string &first = tokens[1], &second = tokens[2];
    if (!result_cycle.count(first) || !result_cycle.count(second)) {
      error("apart %s %s: result not recorded", first.c_str(), second.c_str());
      return;
    }
    long results = (long)(result_cycle[second] - result_cycle[first]);
    long commits = (long)(commit_cycle[second] - commit_cycle[first]);
    printf("apart %s to %s: results %ld cycles apart, commit starts %ld\n", first.c_str(), second.c_str(), results,
           commits);
    if (results != value(tokens[3]))
      error("apart %s %s: results %ld cycles apart, expected %s", first.c_str(), second.c_str(), results,
            tokens[3].c_str());
  } else if (word == "pipeline") {
    if (tokens.size() < 3) throw std::runtime_error("line " + std::to_string(line) + ": pipeline EP NAME=MIN...");
    drain();
    int endpoint = (int)value(tokens[1]);
    if (endpoint != 0 && endpoint != 1) throw std::runtime_error("line " + std::to_string(line) + ": endpoint must be 0 or 1");
    const EndpointState &state = endpoints[endpoint];
    if (!state.pipeline_probe.missing.empty() || !state.probe.missing.empty()) {
      error("pipeline on endpoint %d cannot run, the model does not expose %s%s", endpoint,
            state.pipeline_probe.missing.c_str(), state.probe.missing.c_str());
      throw Abort("pipeline state not readable");
    }
    const PipelineStats &stats = state.pipeline;
    std::map<std::string, long> counts = {{"one_step", stats.one_step},        {"settle", stats.settle_held},
                                          {"cursor_headers", stats.cursor_header},
                                          {"cursor_cancels", stats.cursor_cancel}, {"cursor_end", stats.cursor_end},
                                          {"empty_rises", stats.empty_rises},    {"empty_falls", stats.empty_falls},
                                          {"empty_reset", stats.empty_reset}};
    for (int which = 0; which < MEETINGS; which++) {
      counts[std::string("read_") + MEETING_NAMES[which]] = stats.read_meets[which];
      counts[std::string("start_") + MEETING_NAMES[which]] = stats.start_meets[which];
    }
    for (size_t i = 2; i < tokens.size(); i++) {
      size_t equals = tokens[i].find('=');
      std::string name = tokens[i].substr(0, equals);
      if (equals == std::string::npos || !counts.count(name))
        throw std::runtime_error("line " + std::to_string(line) + ": pipeline has no count " + tokens[i]);
      long least = value(tokens[i].substr(equals + 1));
      if (counts.at(name) < least)
        error("endpoint %d: pipeline count %s is %ld, below %ld", endpoint, name.c_str(), counts.at(name), least);
    }
  } else if (word == "timeout") {
    need(2);
    timeout_cycles = value(tokens[1]);
  } else if (word == "random") {
    random_line(tokens);
  } else {
    throw std::runtime_error("line " + std::to_string(line) + ": unknown directive " + word);
  }
}

void Bench::random_line(const std::vector<std::string> &tokens) {
  long ops = 0;
  uint64_t seed = 1;
  plan = RandomPlan();
  int communicators = 3, sources = 4, tags = 6;
  for (size_t i = 1; i < tokens.size(); i++) {
    size_t equals = tokens[i].find('=');
    if (equals == std::string::npos) throw std::runtime_error("random takes name=value: " + tokens[i]);
    std::string name = tokens[i].substr(0, equals), text = tokens[i].substr(equals + 1);
    if (name == "ops") ops = value(text);
    else if (name == "seed") seed = value(text);
    else if (name == "violate") plan.violate = std::stod(text);
    else if (name == "keys") plan.wide_keys = text == "wide";
    else if (name == "communicators") communicators = (int)value(text);
    else if (name == "sources") sources = (int)value(text);
    else if (name == "tags") tags = (int)value(text);
    else throw std::runtime_error("random: unknown setting " + name);
  }
  rng.seed(seed);
  for (int i = 0; i < communicators; i++) plan.communicators.push_back(bits(16));
  for (int i = 0; i < sources; i++) plan.sources.push_back(bits(16));
  for (int i = 0; i < tags; i++) plan.tags.push_back(bits(32));
  for (auto &state : endpoints) {
    state.random_left = ops;
    state.random_count = 0;
  }
  drain();
  printf("random: %ld operations an endpoint, seed %llu\n", ops, (unsigned long long)seed);
}

void Bench::operation_line(const std::vector<std::string> &tokens, int line) {
  std::string where = file_name + ":" + std::to_string(line);
  if (tokens.size() < 8) throw std::runtime_error(where + ": operation needs 8 or more fields");
  Record record;
  record.where = where;
  record.section = current_section;
  int endpoint = (int)value(tokens[0]);
  if (endpoint != 0 && endpoint != 1) throw std::runtime_error(where + ": endpoint must be 0 or 1");

  static const std::map<std::string, int> kinds = {
      {"eager", KIND_EAGER}, {"rts", KIND_RTS}, {"cont", KIND_CONT}, {"post", KIND_POST}, {"cancel", KIND_CANCEL}};
  static const std::map<std::string, int> outcomes = {
      {"matched", OUT_MATCHED},     {"unexpected", OUT_UNEXPECTED}, {"posted", OUT_POSTED},
      {"took", OUT_TOOK},           {"cancelled", OUT_CANCELLED},   {"notfound", OUT_NOT_FOUND},
      {"passed", OUT_PASSED},       {"refused", OUT_REFUSED}};
  if (!kinds.count(tokens[1])) throw std::runtime_error(where + ": unknown kind " + tokens[1]);
  Operation &op = record.op;
  op.kind = kinds.at(tokens[1]);
  op.key.communicator = (uint16_t)value(tokens[2]);
  op.key.source = tokens[3] == "*" ? 0xA5A5 : (uint16_t)value(tokens[3]);
  op.key.tag = tokens[4] == "*" ? 0xA5A5A5A5u : (uint32_t)value(tokens[4]);

  const std::string &wild = tokens[5];
  if (wild == "--" || wild == "s-" || wild == "-t" || wild == "st") {
    op.any_source = wild[0] == 's';
    op.any_tag = wild[1] == 't';
  } else {
    long bits_value = value(wild);
    op.any_source = (bits_value >> 1) & 1;
    op.any_tag = bits_value & 1;
  }
  op.handle = tokens[6] == "-" ? 0 : (uint16_t)(value(tokens[6]) & 0x7fff);

  for (size_t i = 7; i < tokens.size(); i++) {
    const std::string &token = tokens[i];
    if (token == "model") continue;
    if (outcomes.count(token)) {
      record.explicit_result.present = true;
      record.explicit_result.outcome = outcomes.at(token);
    } else if (token.rfind("h=", 0) == 0) {
      record.explicit_result.handle = value(token.substr(2));
    } else if (token.rfind("w=", 0) == 0) {
      std::string bits_text = token.substr(2);
      if (bits_text.size() != 2) throw std::runtime_error(where + ": w= takes two characters");
      record.explicit_result.wild = (bits_text[0] == 's') * 2 + (bits_text[1] == 't');
    } else if (token.rfind("u=@", 0) == 0) {
      record.label = token.substr(3);
    } else if (token.rfind("time=", 0) == 0) {
      record.time_label = token.substr(5);
    } else if (token.rfind("k=", 0) == 0) {
      std::string fields = token.substr(2);
      for (auto &c : fields)
        if (c == ',') c = ' ';
      std::istringstream parts(fields);
      std::string communicator, source, tag;
      parts >> communicator >> source >> tag;
      record.explicit_result.has_key = true;
      record.explicit_result.key.communicator = (uint16_t)value(communicator);
      record.explicit_result.key.source = (uint16_t)value(source);
      record.explicit_result.key.tag = (uint32_t)value(tag);
    } else {
      throw std::runtime_error(where + ": unknown field " + token);
    }
  }
  if (record.explicit_result.present == false && (record.explicit_result.handle >= 0 || record.explicit_result.wild >= 0))
    throw std::runtime_error(where + ": h= or w= without an outcome");
  endpoints[endpoint].pending.push_back(record);
}

// MAIN

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::string case_path;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument.rfind("+case=", 0) == 0) case_path = argument.substr(6);
    if (argument.rfind("+seed=", 0) == 0) seed = std::stoull(argument.substr(6));
  }
  if (case_path.empty()) {
    printf("FAIL: no +case=FILE given\n");
    return 2;
  }

  Bench bench(seed);
  try {
    bench.run_file(case_path);
  } catch (const Abort &abort) {
    printf("ERROR: stopped, %s\n", abort.what());
    bench.errors++;
  } catch (const std::exception &problem) {
    printf("ERROR: case file: %s\n", problem.what());
    bench.errors++;
  }

  if (bench.errors) {
    printf("FAIL %s: %d errors\n", case_path.c_str(), bench.errors);
    return 1;
  }
  printf("PASS %s\n", case_path.c_str());
  return 0;
}
