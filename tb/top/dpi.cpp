#include <cstdint>
#include <cstdio>
#include <memory>

#include "case_runner.h"

using tme::CaseRunner;

namespace {

std::unique_ptr<CaseRunner> runner;

}  // namespace

extern "C" {

int tb_start(const char *case_path) {
  runner.reset(new CaseRunner());
  return runner->load(case_path) ? 0 : 1;
}

int tb_tick(long long now_ps, int status) { return runner->tick(uint64_t(now_ps), status); }

int tb_exit_code() { return runner ? runner->exit_code() : 1; }

int tb_peer_word(int link, long long now_ps) { return int(runner->peer_word(link, uint64_t(now_ps))); }

int tb_peer_half_period(int link, long long now_ps) { return runner->peer_half_period(link, uint64_t(now_ps)); }

int tb_lane_delay(int link, int lane) { return runner->lane_delay(link, lane); }

int tb_lane_bits(int link, int lane) { return runner->lane_bits(link, lane); }

void tb_engine_pair(int link, int bits, long long sample_ps) {
  runner->engine_pair(link, uint16_t(bits), uint64_t(sample_ps));
}

void tb_probe(int endpoint, int kind, int communicator, int source, int tag, int any_source, int any_tag,
              int handle) {
  tme::Key key;
  key.communicator = uint16_t(communicator);
  key.source = uint16_t(source);
  key.tag = uint32_t(tag);
  runner->probe(endpoint, kind, key, any_source != 0, any_tag != 0, handle);
}

void tb_stage(int stage, int endpoint, long long now_ps) { runner->stage(stage, endpoint, uint64_t(now_ps)); }

void tb_assert_fail(const char *text) { runner->assertion(text); }

void tb_core_reset(long long now_ps) { runner->core_reset_seen(uint64_t(now_ps)); }

void tb_sram_access(int write) { runner->sram_access(write != 0); }

}
