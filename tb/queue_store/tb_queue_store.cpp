#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vqueue_store.h"
#include "verilated.h"

// SIZES AND TIMING
static const int ENDPOINTS = 16;
static const int DEPTH = 32;
static const uint64_t NEVER = UINT64_MAX;

// Cycle n runs from clock edge n to edge n+1. A push high in cycle p is taken at
// edge p+1, and an entry whose deliver_valid is high in cycle r-1 is in its input
// register from cycle r. Its pick is in cycle r-3, where the count and the credit
// fall. Latencies are r-p.
static const uint64_t PICK_TO_REGISTER = 3;
static const uint64_t PUSH_TO_REGISTER = 5;
// A push to an endpoint with nothing in the store and its credit back goes straight to
// the delivery register, unless a read is delivered in that cycle. It spends the credit
// at the push edge and is never counted.
static const uint64_t BYPASS_TO_REGISTER = 2;
// A push is counted from cycle p+1, so the earliest pick is one cycle after an
// endpoint shows an entry and a free credit.
static const uint64_t READY_TO_PICK = PUSH_TO_REGISTER - PICK_TO_REGISTER - 1;
// A register freed at edge f is seen through one register stage, and its rising
// edge gives the credit back from cycle f+2.
static const uint64_t FREE_TO_CREDIT = 2;
static const uint64_t FREE_TO_REGISTER = FREE_TO_CREDIT + READY_TO_PICK + PICK_TO_REGISTER;
static const uint64_t FREE_TO_BYPASS = FREE_TO_CREDIT + BYPASS_TO_REGISTER;
// Round-robin over sixteen candidates: at most fifteen other picks come first.
static const uint64_t ROUND_ROBIN_WAIT = ENDPOINTS - 1;

struct Entry {
  uint32_t word[3];
  bool operator==(const Entry &other) const {
    return word[0] == other.word[0] && word[1] == other.word[1] && word[2] == other.word[2];
  }
  std::string text() const {
    char buffer[40];
    snprintf(buffer, sizeof buffer, "%05x_%08x_%08x", word[2], word[1], word[0]);
    return buffer;
  }
};

struct Queued {
  Entry entry;
  uint64_t pushed;  // cycle with push high
};

// Delivery, the first cycle of its spent credit, and the edge its register emptied
// again (NEVER while it is full).
struct Spent {
  uint64_t delivered;
  uint64_t from;
  uint64_t freed;
};

// Outputs seen in the cycle after an edge, checked once the deliveries that
// reveal the picks up to that edge are known.
struct Snapshot {
  uint64_t edge;
  uint16_t room;
  uint16_t held;
  uint32_t pushed[ENDPOINTS];
};

struct RegisterTiming {
  int delay_min = 1;
  int delay_max = 4;
  double stall_chance = 0.0;
  int stall_min = 50;
  int stall_max = 300;
};

struct PushTiming {
  double rate = 0.0;
  int spacing = 3;
  uint16_t endpoints = 0xffff;
  bool fresh_room = false;   // push on the room of the current cycle, which breaks the spacing rule
};

class Bench {
public:
  Bench(VerilatedContext *context) : top(context) {}

  void command(const std::string &line);
  int errors = 0;
  std::map<std::string, int> error_kinds;
  std::string case_name;

private:
  Vqueue_store top;
  std::mt19937_64 random;
  uint64_t edge = 0;

  // model
  std::deque<Queued> queue[ENDPOINTS];
  uint32_t pushed_total[ENDPOINTS] = {};
  uint32_t delivered_total[ENDPOINTS] = {};
  bool register_full[ENDPOINTS] = {};
  uint64_t empty_at[ENDPOINTS] = {};
  uint64_t freed_at[ENDPOINTS] = {};
  std::deque<Spent> spent[ENDPOINTS];
  std::deque<uint64_t> bypass_pushed[ENDPOINTS];   // push cycles of recent bypassed entries
  std::deque<Snapshot> history;
  bool hold_registers = false;
  RegisterTiming registers;
  PushTiming pushes;

  // classifier side
  std::deque<uint16_t> room_seen;
  uint64_t last_push = 0;
  uint64_t last_push_to[ENDPOINTS];
  bool any_push = false;

  // figures
  uint64_t min_latency = NEVER;
  uint64_t max_latency = 0;
  uint64_t last_latency = 0;
  uint64_t min_store_latency = NEVER;   // of entries that went through the block RAM
  uint64_t max_wait = 0;
  uint64_t deliveries = 0;
  uint64_t pushes_made = 0;
  uint16_t room_went_low = 0;
  uint16_t room_low_seen = 0;
  int resets = 0;
  std::vector<int> delivered_to;
  std::vector<uint64_t> delivered_at;

  void error(const char *format, ...);
  void reset_model();
  Entry random_entry();
  uint16_t free_mask() const;
  bool room_seen_for(int endpoint) const;
  int choose_push();
  void cycle(int push_endpoint, const Entry &entry, bool reset);
  void step(bool allow_push = true);
  void edge_update(uint16_t valid, const Entry &delivered, int push_endpoint, const Entry &pushed);
  void check_snapshot(const Snapshot &snapshot);
  void check_waiting();
  uint32_t in_store(int endpoint) const;
  bool idle() const;
  bool drain(uint64_t limit);
  void release_all();
  void do_latency(int count);
  void do_fill();
  void do_fairness(int rounds);
  void do_reset(int cycles);
  void summary();
  friend int main(int, char **);
};

void Bench::error(const char *format, ...) {
  errors++;
  error_kinds[format]++;
  if (errors > 40) return;
  char buffer[512];
  va_list args;
  va_start(args, format);
  vsnprintf(buffer, sizeof buffer, format, args);
  va_end(args);
  printf("ERROR edge %llu: %s\n", (unsigned long long)edge, buffer);
}

Entry Bench::random_entry() {
  Entry entry;
  uint64_t low = random();
  uint64_t high = random();
  entry.word[0] = uint32_t(low);
  entry.word[1] = uint32_t(low >> 32);
  // kind in [83:81], any_source, any_tag and handle below the key
  uint32_t kind = random() % 5;
  entry.word[2] = (kind << 17) | uint32_t(high & 0x1ffff);
  return entry;
}

void Bench::reset_model() {
  for (int e = 0; e < ENDPOINTS; e++) {
    queue[e].clear();
    pushed_total[e] = 0;
    delivered_total[e] = 0;
    register_full[e] = false;
    empty_at[e] = NEVER;
    freed_at[e] = edge;
    spent[e].clear();
    bypass_pushed[e].clear();
    last_push_to[e] = NEVER;
  }
  history.clear();
  room_seen.clear();
  any_push = false;
}

uint16_t Bench::free_mask() const {
  uint16_t mask = 0;
  for (int e = 0; e < ENDPOINTS; e++)
    if (!register_full[e]) mask |= 1u << e;
  return mask;
}

uint32_t Bench::in_store(int endpoint) const { return pushed_total[endpoint] - delivered_total[endpoint]; }

bool Bench::idle() const {
  for (int e = 0; e < ENDPOINTS; e++)
    if (!queue[e].empty() || register_full[e]) return false;
  return true;
}

// The classifier's room check is registered and its push leaves through an output
// register, so the push taken at edge E uses room from cycle E-3. The last entry
// of room_seen is from cycle E-2 when the push is chosen.
bool Bench::room_seen_for(int endpoint) const {
  if (room_seen.size() < 2) return false;
  return (room_seen[room_seen.size() - 2] >> endpoint) & 1;
}

int Bench::choose_push() {
  if (pushes.rate <= 0.0) return -1;
  uint64_t next = edge + 1;
  if (any_push && next - last_push < uint64_t(pushes.spacing)) return -1;
  if (std::uniform_real_distribution<double>(0, 1)(random) >= pushes.rate) return -1;
  std::vector<int> choices;
  for (int e = 0; e < ENDPOINTS; e++) {
    bool room = pushes.fresh_room ? ((top.room >> e) & 1) : room_seen_for(e);
    if (!((pushes.endpoints >> e) & 1) || !room) continue;
    // back-to-back pushes go to different endpoints, each a full spacing apart
    if (!pushes.fresh_room && last_push_to[e] != NEVER && next - last_push_to[e] < 3) continue;
    choices.push_back(e);
  }
  if (choices.empty()) return -1;
  return choices[random() % choices.size()];
}

void Bench::cycle(int push_endpoint, const Entry &entry, bool reset) {
  top.rst = reset;
  top.push = push_endpoint >= 0 ? uint16_t(1u << push_endpoint) : 0;
  for (int i = 0; i < 3; i++) top.push_entry[i] = entry.word[i];
  // a port in reset holds ready low
  top.input_free = reset ? 0 : free_mask();
  top.clk = 0;
  top.eval();

  uint16_t valid = top.deliver_valid;
  Entry delivered;
  for (int i = 0; i < 3; i++) delivered.word[i] = top.deliver_entry[i];
  delivered.word[2] &= 0xfffff;

  Snapshot snapshot;
  snapshot.edge = edge;
  snapshot.room = top.room;
  snapshot.held = top.held;
  for (int e = 0; e < ENDPOINTS; e++) snapshot.pushed[e] = pushed_total[e];
  history.push_back(snapshot);
  room_seen.push_back(top.room);
  if (room_seen.size() > 8) room_seen.pop_front();

  if (valid & (valid - 1)) error("deliver_valid %04x is not one-hot", valid);

  top.clk = 1;
  top.eval();
  edge++;

  if (reset) {
    reset_model();
    return;
  }
  edge_update(valid, delivered, push_endpoint, entry);
}

void Bench::edge_update(uint16_t valid, const Entry &delivered, int push_endpoint, const Entry &pushed) {
  // DELIVERY
  for (int e = 0; e < ENDPOINTS; e++) {
    if (!((valid >> e) & 1)) continue;
    deliveries++;
    delivered_to.push_back(e);
    delivered_at.push_back(edge);
    if (register_full[e]) error("delivery to endpoint %d whose input register is full", e);
    bool bypassed = false;
    if (queue[e].empty()) {
      error("delivery to endpoint %d with nothing pushed: %s", e, delivered.text().c_str());
    } else {
      const Queued &oldest = queue[e].front();
      if (!(oldest.entry == delivered))
        error("endpoint %d delivered %s, oldest entry is %s (pushed in cycle %llu)", e,
              delivered.text().c_str(), oldest.entry.text().c_str(), (unsigned long long)oldest.pushed);
      uint64_t latency = edge - oldest.pushed;
      bypassed = latency == BYPASS_TO_REGISTER;
      if (latency < PUSH_TO_REGISTER && !bypassed)
        error("endpoint %d got its entry %llu cycles after the push", e, (unsigned long long)latency);
      if (bypassed && in_store(e) != 1)
        error("endpoint %d got an entry past the store with %u entries in it", e, in_store(e));
      if (bypassed) bypass_pushed[e].push_back(oldest.pushed);
      if (bypass_pushed[e].size() > 4) bypass_pushed[e].pop_front();
      min_latency = std::min(min_latency, latency);
      max_latency = std::max(max_latency, latency);
      if (!bypassed) min_store_latency = std::min(min_store_latency, latency);
      last_latency = latency;
      queue[e].pop_front();
    }
    if (edge < freed_at[e] + (bypassed ? FREE_TO_BYPASS : FREE_TO_REGISTER))
      error("endpoint %d delivered %llu cycles after its register emptied, before its credit was back", e,
            (unsigned long long)(edge - freed_at[e]));
    delivered_total[e]++;
    register_full[e] = true;
    spent[e].push_back({edge, bypassed ? edge - 1 : edge - PICK_TO_REGISTER, NEVER});
    if (spent[e].size() > 4) spent[e].pop_front();
    empty_at[e] = NEVER;
    if (!hold_registers) {
      int delay = std::uniform_int_distribution<int>(registers.delay_min, registers.delay_max)(random);
      if (std::uniform_real_distribution<double>(0, 1)(random) < registers.stall_chance)
        delay = std::uniform_int_distribution<int>(registers.stall_min, registers.stall_max)(random);
      empty_at[e] = edge + delay;
    }
  }

  // REGISTER EMPTIED
  for (int e = 0; e < ENDPOINTS; e++) {
    if (register_full[e] && empty_at[e] == edge) {
      register_full[e] = false;
      freed_at[e] = edge;
      if (!spent[e].empty()) spent[e].back().freed = edge;
    }
  }

  // PUSH
  if (push_endpoint >= 0) {
    queue[push_endpoint].push_back({pushed, edge - 1});
    pushed_total[push_endpoint]++;
    pushes_made++;
    last_push = edge;
    last_push_to[push_endpoint] = edge;
    any_push = true;
    if (in_store(push_endpoint) > DEPTH + 1)
      error("endpoint %d holds %u entries after a push", push_endpoint, in_store(push_endpoint));
  }

  // DELAYED CHECKS
  while (!history.empty() && history.front().edge + PICK_TO_REGISTER <= edge) {
    check_snapshot(history.front());
    history.pop_front();
  }
  check_waiting();
}

// Picks up to cycle S are the deliveries up to edge S+3, so the count at S and the
// credit state at S are known now. A bypassed entry pushed in cycle S or S+1 is already
// delivered but not yet in the snapshot's pushes.
void Bench::check_snapshot(const Snapshot &snapshot) {
  for (int e = 0; e < ENDPOINTS; e++) {
    uint32_t count = snapshot.pushed[e] - delivered_total[e];
    for (uint64_t pushed : bypass_pushed[e])
      if (pushed >= snapshot.edge) count++;
    bool credit_spent = false;
    for (const Spent &s : spent[e])
      if (s.delivered <= snapshot.edge + PICK_TO_REGISTER && s.from <= snapshot.edge &&
          (s.freed == NEVER || snapshot.edge < s.freed + FREE_TO_CREDIT))
        credit_spent = true;
    bool room = (snapshot.room >> e) & 1;
    bool held = (snapshot.held >> e) & 1;
    if (count > DEPTH)
      error("endpoint %d held %u entries in cycle %llu", e, count, (unsigned long long)snapshot.edge);
    if (room != (count < DEPTH))
      error("room[%d] is %d in cycle %llu with %u entries in the store", e, room,
            (unsigned long long)snapshot.edge, count);
    if (!room) {
      room_went_low |= 1u << e;
      room_low_seen |= 1u << e;
    }
    if (held != (count > 0 || credit_spent))
      error("held[%d] is %d in cycle %llu with %u entries in the store and the credit %s", e, held,
            (unsigned long long)snapshot.edge, count, credit_spent ? "spent" : "free");
  }
}

// Progress: an endpoint with a free register and a queued entry is served within
// the round-robin bound.
void Bench::check_waiting() {
  for (int e = 0; e < ENDPOINTS; e++) {
    if (queue[e].empty() || register_full[e]) continue;
    uint64_t ready = std::max(queue[e].front().pushed + PUSH_TO_REGISTER, freed_at[e] + FREE_TO_REGISTER);
    if (edge > ready) max_wait = std::max(max_wait, edge - ready);
    if (edge == ready + ROUND_ROBIN_WAIT + 1)
      error("endpoint %d waits: entry pushed in cycle %llu, register free since cycle %llu", e,
            (unsigned long long)queue[e].front().pushed, (unsigned long long)freed_at[e]);
  }
}

void Bench::step(bool allow_push) {
  int endpoint = allow_push ? choose_push() : -1;
  Entry entry = random_entry();
  cycle(endpoint, entry, false);
}

bool Bench::drain(uint64_t limit) {
  PushTiming saved = pushes;
  pushes.rate = 0;
  bool was_held = hold_registers;
  if (was_held) release_all();
  uint64_t start = edge;
  while (edge - start < limit) {
    step();
    if (idle() && history.empty()) break;
  }
  // the held outputs settle once the last credit is back
  for (int i = 0; i < 8; i++) step();
  pushes = saved;
  if (!idle()) {
    uint32_t left = 0;
    for (int e = 0; e < ENDPOINTS; e++) left += queue[e].size();
    error("progress time-out: %u entries undelivered after %llu cycles", left, (unsigned long long)limit);
    return false;
  }
  return true;
}

void Bench::release_all() {
  hold_registers = false;
  for (int e = 0; e < ENDPOINTS; e++)
    if (register_full[e]) empty_at[e] = edge + 1;
}

// Isolated pushes into an idle store and free registers.
void Bench::do_latency(int count) {
  drain(4000);
  RegisterTiming saved = registers;
  registers = RegisterTiming();
  registers.delay_max = 1;
  for (int i = 0; i < count; i++) {
    int endpoint = random() % ENDPOINTS;
    Entry entry = random_entry();
    last_latency = 0;
    cycle(endpoint, entry, false);
    uint64_t push_cycle = edge - 1;
    for (int j = 0; j < 12; j++) step(false);
    if (!queue[endpoint].empty() || last_latency != BYPASS_TO_REGISTER)
      error("isolated push to endpoint %d in cycle %llu: in its register %llu cycles later, expected %llu", endpoint,
            (unsigned long long)push_cycle, (unsigned long long)last_latency,
            (unsigned long long)BYPASS_TO_REGISTER);
  }
  registers = saved;
  printf("latency: %d isolated pushes, minimum %llu cycles\n", count, (unsigned long long)min_latency);
}

// Stall every register, push until every queue holds 32, then let them go.
void Bench::do_fill() {
  PushTiming saved = pushes;
  hold_registers = true;
  pushes.rate = 1.0;
  pushes.endpoints = 0xffff;
  room_went_low = 0;
  uint64_t start = edge;
  uint64_t limit = 6 * ENDPOINTS * (DEPTH + 2) * 3;
  while (edge - start < limit) {
    step();
    bool full = true;
    for (int e = 0; e < ENDPOINTS; e++)
      if (in_store(e) != DEPTH || top.room != 0) full = false;
    if (full) break;
  }
  for (int i = 0; i < 20; i++) step();
  for (int e = 0; e < ENDPOINTS; e++)
    if (in_store(e) != DEPTH || !register_full[e])
      error("fill: endpoint %d has %u entries in the store and its register %s", e, in_store(e),
            register_full[e] ? "full" : "empty");
  if (top.room != 0) error("fill: room is %04x with every queue full", top.room);
  if (room_went_low != 0xffff) error("fill: room went low only for %04x", room_went_low);
  printf("fill: every queue at %d after %llu cycles, %llu pushes so far\n", DEPTH,
         (unsigned long long)(edge - start), (unsigned long long)pushes_made);

  pushes.rate = 0;
  release_all();
  uint16_t back = 0;
  for (int i = 0; i < 200 && back != 0xffff; i++) {
    step();
    back |= top.room;
  }
  if (back != 0xffff) error("fill: room came back only for %04x after the release", back);
  pushes = saved;
}

// Backlog every endpoint with its register stalled, free all registers at the
// same edge and drain them at the shortest delay.
void Bench::do_fairness(int rounds) {
  PushTiming saved_pushes = pushes;
  RegisterTiming saved_registers = registers;
  for (int round = 0; round < rounds; round++) {
    hold_registers = true;
    pushes.rate = 1.0;
    pushes.endpoints = 0xffff;
    uint64_t start = edge;
    while (edge - start < 4000) {
      step();
      bool ready = true;
      for (int e = 0; e < ENDPOINTS; e++)
        if (!register_full[e] || in_store(e) < 3) ready = false;
      if (ready) break;
    }
    pushes.rate = 0;
    for (int i = 0; i < 10; i++) step();

    registers = RegisterTiming();
    registers.delay_max = 1;
    release_all();
    uint64_t release = edge + 1;
    size_t first = delivered_to.size();
    for (int i = 0; i < 40; i++) step();

    bool seen[ENDPOINTS] = {};
    int distinct = 0;
    for (size_t i = first; i < delivered_to.size() && i < first + ENDPOINTS; i++) {
      if (!seen[delivered_to[i]]) distinct++;
      seen[delivered_to[i]] = true;
    }
    uint64_t first_at = delivered_to.size() > first ? delivered_at[first] : NEVER;
    uint64_t last_at = delivered_to.size() >= first + ENDPOINTS ? delivered_at[first + ENDPOINTS - 1] : NEVER;
    if (distinct != ENDPOINTS || first_at != release + FREE_TO_REGISTER ||
        last_at != first_at + ENDPOINTS - 1) {
      std::string order;
      for (size_t i = first; i < delivered_to.size() && i < first + ENDPOINTS; i++)
        order += " " + std::to_string(delivered_to[i]) + "@" + std::to_string(delivered_at[i] - release);
      error("fairness round %d: %d endpoints in the first %d deliveries after the release, order%s", round,
            distinct, ENDPOINTS, order.c_str());
    }
    registers = saved_registers;
  }
  pushes = saved_pushes;
  printf("fairness: %d rounds\n", rounds);
}

void Bench::do_reset(int cycles) {
  resets++;
  for (int i = 0; i < cycles; i++) {
    cycle(-1, random_entry(), true);
    top.clk = 0;
    top.rst = 1;
    top.input_free = 0;
    top.push = 0;
    top.eval();
    if (top.deliver_valid != 0) error("deliver_valid %04x during reset", top.deliver_valid);
  }
}

static std::map<std::string, std::string> arguments(std::istringstream &words) {
  std::map<std::string, std::string> result;
  std::string word;
  while (words >> word) {
    size_t equals = word.find('=');
    if (equals == std::string::npos)
      result[word] = "";
    else
      result[word.substr(0, equals)] = word.substr(equals + 1);
  }
  return result;
}

static void range(const std::string &text, int &low, int &high) {
  size_t dash = text.find('-');
  low = std::stoi(text.substr(0, dash));
  high = dash == std::string::npos ? low : std::stoi(text.substr(dash + 1));
}

void Bench::command(const std::string &line) {
  static const std::map<std::string, std::vector<std::string>> keys = {
      {"seed", {"value"}},
      {"registers", {"delay", "stall", "stall_length"}},
      {"pushes", {"rate", "spacing", "endpoints", "fresh_room"}},
      {"run", {"cycles"}},
      {"latency", {"count"}},
      {"store_latency", {}},
      {"fill", {}},
      {"fairness", {"rounds"}},
      {"reset", {"cycles"}},
      {"drain", {"limit"}},
  };
  std::istringstream words(line);
  std::string name;
  if (!(words >> name) || name[0] == '#') return;
  auto args = arguments(words);
  auto known = keys.find(name);
  if (known == keys.end()) {
    error("unknown case line: %s", line.c_str());
    return;
  }
  for (const auto &arg : args)
    if (std::find(known->second.begin(), known->second.end(), arg.first) == known->second.end()) {
      error("unknown setting '%s' in case line: %s", arg.first.c_str(), line.c_str());
      return;
    }
  auto number = [&](const char *key, double fallback) {
    return args.count(key) ? std::stod(args[key]) : fallback;
  };

  try {
    if (name == "seed") {
      random.seed(uint64_t(number("value", 1)));
    } else if (name == "registers") {
      if (args.count("delay")) range(args["delay"], registers.delay_min, registers.delay_max);
      if (args.count("stall_length")) range(args["stall_length"], registers.stall_min, registers.stall_max);
      registers.stall_chance = number("stall", registers.stall_chance);
    } else if (name == "pushes") {
      pushes.rate = number("rate", pushes.rate);
      pushes.spacing = int(number("spacing", pushes.spacing));
      pushes.fresh_room = number("fresh_room", pushes.fresh_room ? 1 : 0) != 0;
      if (args.count("endpoints")) pushes.endpoints = uint16_t(std::stoul(args["endpoints"], nullptr, 16));
    } else if (name == "run") {
      int cycles = int(number("cycles", 0));
      for (int i = 0; i < cycles; i++) step();
    } else if (name == "latency") {
      do_latency(int(number("count", 50)));
    } else if (name == "store_latency") {
      // The shortest path through the block RAM must have been taken at least once.
      if (min_store_latency != PUSH_TO_REGISTER)
        error("shortest latency through the store %llu cycles, expected %llu",
              (unsigned long long)(min_store_latency == NEVER ? 0 : min_store_latency),
              (unsigned long long)PUSH_TO_REGISTER);
      printf("store latency: shortest %llu cycles\n",
             (unsigned long long)(min_store_latency == NEVER ? 0 : min_store_latency));
    } else if (name == "fill") {
      do_fill();
    } else if (name == "fairness") {
      do_fairness(int(number("rounds", 1)));
    } else if (name == "reset") {
      do_reset(int(number("cycles", 1)));
    } else {
      drain(uint64_t(number("limit", 4000)));
    }
  } catch (const std::exception &) {
    error("cannot read a number in case line: %s", line.c_str());
  }
}

void Bench::summary() {
  printf("figures: %llu cycles, %llu pushes, %llu deliveries, latency %llu to %llu cycles, longest wait "
         "beyond the earliest pick %llu cycles, room low seen for %04x, %d resets\n",
         (unsigned long long)edge, (unsigned long long)pushes_made, (unsigned long long)deliveries,
         (unsigned long long)(min_latency == NEVER ? 0 : min_latency), (unsigned long long)max_latency,
         (unsigned long long)max_wait, room_low_seen, resets - 1);
}

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  // The design's own assertions are counted, not fatal, so that the harness checks
  // of the same cycle still report.
  context->errorLimit(1000000);
  const char *case_argument = context->commandArgsPlusMatch("case=");
  std::string case_file = case_argument && *case_argument ? std::string(case_argument).substr(6) : "";
  std::ifstream input(case_file);
  if (case_file.empty() || !input) {
    printf("ERROR cannot read case file '%s'\n", case_file.c_str());
    return 2;
  }

  Bench bench(context.get());
  std::string base = case_file.substr(case_file.find_last_of('/') + 1);
  bench.case_name = base.substr(0, base.rfind(".txt"));
  bench.reset_model();
  bench.do_reset(3);

  std::string line;
  int lines = 0;
  while (std::getline(input, line)) {
    bench.command(line);
    lines++;
  }
  bench.drain(4000);
  bench.summary();
  if (lines == 0) bench.error("empty case file");
  if (context->errorCount() > 0) bench.error("%d assertion failures in the design", context->errorCount());
  if (bench.errors) {
    for (const auto &kind : bench.error_kinds) printf("errors: %6d  %s\n", kind.second, kind.first.c_str());
    printf("FAIL %s: %d errors\n", bench.case_name.c_str(), bench.errors);
    return 1;
  }
  printf("PASS %s\n", bench.case_name.c_str());
  return 0;
}
