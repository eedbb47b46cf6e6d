#include "stage_times.h"

#include <cstdio>

namespace tme {

namespace {

constexpr const char *kStageNames[] = {"pins",   "link",    "classifier", "queue",    "match",
                                       "engine", "landing", "descriptor", "host_pins"};
constexpr double kCorePeriodNs = 8.0;

}  // namespace

void StageTimes::event(int stage, int endpoint, uint64_t ps) {
  if (stage >= kFirstDetail && stage < kFirstDetail + kDetails) {
    if (endpoint >= 0 && endpoint < kEndpoints) detail_times_[size_t(stage - kFirstDetail)][size_t(endpoint)].push_back(ps);
    return;
  }
  if (stage == kLink) {
    link_order_.push_back(ps);
    return;
  }
  if (stage <= kLink || stage >= kHostPins || endpoint < 0 || endpoint >= kEndpoints) return;
  if (stage == kClassifier && !link_order_.empty()) {
    times_[kLink][size_t(endpoint)].push_back(link_order_.front());
    link_order_.pop_front();
  }
  times_[size_t(stage)][size_t(endpoint)].push_back(ps);
}

// Takes the oldest time of the endpoint from each of count queues, and tells whether
// every queue had one.
bool StageTimes::take_oldest(EndpointTimes *queues, size_t count, int endpoint, uint64_t *out) {
  bool all = true;
  for (size_t k = 0; k < count; ++k) {
    auto &queue = queues[k][size_t(endpoint)];
    if (queue.empty()) {
      all = false;
      continue;
    }
    out[k] = queue.front();
    queue.pop_front();
  }
  return all;
}

// A message is counted only when every stage saw it, so a run without the probes
// in the engine reports no stages.
void StageTimes::landed(int endpoint, uint64_t ps) {
  if (times_[kPins][size_t(endpoint)].empty()) return;
  std::array<uint64_t, kStages> at{};
  bool complete = take_oldest(times_.data(), kHostPins, endpoint, at.data());
  at[kHostPins] = ps;

  // The points inside the match and engine stages are kept only where every one was seen.
  std::array<uint64_t, kDetails> point{};
  bool detailed = take_oldest(detail_times_.data(), kDetails, endpoint, point.data());
  if (!complete) return;
  if (log_) {
    fprintf(log_, "%d", endpoint);
    for (uint64_t time : at) fprintf(log_, " %llu", (unsigned long long)time);
    for (uint64_t time : point) fprintf(log_, " %llu", detailed ? (unsigned long long)time : 0ull);
    fprintf(log_, "\n");
  }
  if (detailed) {
    std::array<uint64_t, kDetails + 2> span = {point[kResult] - at[kQueue],   at[kMatch] - point[kResult],
                                               point[kQueued] - at[kMatch],   point[kGathered] - point[kQueued],
                                               point[kPopped] - point[kGathered], at[kEngine] - point[kPopped]};
    for (size_t k = 0; k < span.size(); ++k) {
      detail_total_ps_[size_t(endpoint & 1)][k] += span[k];
      uint64_t &longest = detail_longest_ps_[size_t(endpoint & 1)][k];
      if (span[k] > longest) longest = span[k];
    }
    ++detail_messages_[size_t(endpoint & 1)];
  }
  if (slowest_endpoint_ < 0 || at[kHostPins] - at[kPins] > slowest_[kHostPins] - slowest_[kPins]) {
    slowest_ = at;
    slowest_endpoint_ = endpoint;
  }
  for (size_t stage = 1; stage < kStages; ++stage) {
    uint64_t step = at[stage] - at[stage - 1];
    uint64_t &shortest = shortest_ps_[stage][size_t(endpoint)];
    total_ps_[stage] += step;
    parity_total_ps_[size_t(endpoint & 1)][stage] += step;
    uint64_t &parity_longest = parity_longest_ps_[size_t(endpoint & 1)][stage];
    if (step > parity_longest) parity_longest = step;
    if (step > longest_ps_[stage]) longest_ps_[stage] = step;
    if (shortest == 0 || step < shortest) shortest = step;
  }
  ++messages_;
  ++parity_messages_[size_t(endpoint & 1)];
}

// Zero when no message of those endpoints was measured.
double StageTimes::shortest_ns(Stage stage, uint32_t endpoints) const {
  uint64_t least = 0;
  for (int e = 0; e < kEndpoints; ++e) {
    uint64_t shortest = shortest_ps_[size_t(stage)][size_t(e)];
    if (((endpoints >> e) & 1) && shortest && (!least || shortest < least)) least = shortest;
  }
  return double(least) / 1000.0;
}

void StageTimes::report() const {
  if (!messages_) return;
  printf("  stage times over %llu messages (mean, shortest, longest in ns; mean in core cycles)\n",
         (unsigned long long)messages_);
  for (size_t stage = 1; stage < kStages; ++stage) {
    double mean = double(total_ps_[stage]) / double(messages_) / 1000.0;
    printf("MEASURE stage_%s %.1f ns, %.1f to %.1f ns, %.1f cycles\n", kStageNames[stage], mean,
           shortest_ns(Stage(stage), ~0u), double(longest_ps_[stage]) / 1000.0, mean / kCorePeriodNs);
  }
  for (size_t parity = 0; parity < 2; ++parity) {
    if (!parity_messages_[parity]) continue;
    printf("  stage means of the %s endpoints over %llu messages (ns):", parity ? "odd" : "even",
           (unsigned long long)parity_messages_[parity]);
    for (size_t stage = 1; stage < kStages; ++stage)
      printf(" %s %.1f", kStageNames[stage], double(parity_total_ps_[parity][stage]) / double(parity_messages_[parity]) / 1000.0);
    printf("\n");
    printf("  longest stages of the %s endpoints (ns):", parity ? "odd" : "even");
    for (size_t stage = 1; stage < kStages; ++stage)
      printf(" %s %.1f", kStageNames[stage], double(parity_longest_ps_[parity][stage]) / 1000.0);
    printf("\n");
  }
  constexpr const char *kSpanNames[] = {"search", "grant", "front", "reads", "execute_wait", "execute"};
  for (size_t parity = 0; parity < 2; ++parity) {
    if (!detail_messages_[parity]) continue;
    printf("  match and engine stages of the %s endpoints over %llu messages (cycles):", parity ? "odd" : "even",
           (unsigned long long)detail_messages_[parity]);
    for (size_t k = 0; k < kDetails + 2; ++k)
      printf(" %s %.2f", kSpanNames[k], double(detail_total_ps_[parity][k]) / double(detail_messages_[parity]) / 1000.0 / kCorePeriodNs);
    printf("\n");
    printf("  longest match and engine stages of the %s endpoints (cycles):", parity ? "odd" : "even");
    for (size_t k = 0; k < kDetails + 2; ++k)
      printf(" %s %.0f", kSpanNames[k], double(detail_longest_ps_[parity][k]) / 1000.0 / kCorePeriodNs);
    printf("\n");
  }
  printf("  slowest message, endpoint %d, %.1f ns:", slowest_endpoint_,
         double(slowest_[kHostPins] - slowest_[kPins]) / 1000.0);
  for (size_t stage = 1; stage < kStages; ++stage)
    printf(" %s %.0f", kStageNames[stage], double(slowest_[stage] - slowest_[stage - 1]) / 1000.0);
  printf("\n");
}

}  // namespace tme
