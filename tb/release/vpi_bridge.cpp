// System tasks that give Icarus the DPI functions of the top-level testbench (tb/top/dpi.cpp).
#include <cstdint>
#include <cstdio>
#include <vector>

#include <vpi_user.h>

extern "C" {
int tb_start(const char *case_path);
int tb_tick(long long now_ps, int status);
int tb_exit_code();
int tb_peer_word(int link, long long now_ps);
int tb_peer_half_period(int link, long long now_ps);
int tb_lane_delay(int link, int lane);
int tb_lane_bits(int link, int lane);
void tb_engine_pair(int link, int bits, long long sample_ps);
void tb_sram_access(int write);
}

namespace {

// ARGUMENTS
std::vector<vpiHandle> arguments() {
  std::vector<vpiHandle> result;
  vpiHandle call = vpi_handle(vpiSysTfCall, nullptr);
  vpiHandle iterator = vpi_iterate(vpiArgument, call);
  if (iterator == nullptr) return result;
  while (vpiHandle argument = vpi_scan(iterator)) result.push_back(argument);
  return result;
}

long long integer(vpiHandle argument) {
  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(argument, &value);
  int size = vpi_get(vpiSize, argument);
  uint64_t low = uint32_t(value.value.vector[0].aval);
  uint64_t high = size > 32 ? uint32_t(value.value.vector[1].aval) : 0;
  if (size <= 32) return int32_t(uint32_t(low));
  return (long long)((high << 32) | low);
}

const char *text(vpiHandle argument) {
  s_vpi_value value;
  value.format = vpiStringVal;
  vpi_get_value(argument, &value);
  return value.value.str;
}

void give(int result) {
  s_vpi_value value;
  value.format = vpiIntVal;
  value.value.integer = result;
  vpi_put_value(vpi_handle(vpiSysTfCall, nullptr), &value, nullptr, vpiNoDelay);
}

std::vector<vpiHandle> checked(size_t count, const char *name) {
  std::vector<vpiHandle> result = arguments();
  if (result.size() != count) {
    vpi_printf(const_cast<char *>("ERROR %s takes %d arguments, got %d\n"), name, int(count), int(result.size()));
    vpi_control(vpiFinish, 1);
    result.resize(count, nullptr);
  }
  return result;
}

// CALLS
PLI_INT32 start_call(PLI_BYTE8 *) {
  auto a = checked(1, "$tb_start");
  give(a[0] ? tb_start(text(a[0])) : 1);
  return 0;
}

PLI_INT32 tick_call(PLI_BYTE8 *) {
  auto a = checked(2, "$tb_tick");
  give(a[1] ? tb_tick(integer(a[0]), int(integer(a[1]))) : 0);
  return 0;
}

PLI_INT32 exit_code_call(PLI_BYTE8 *) {
  give(tb_exit_code());
  return 0;
}

PLI_INT32 peer_word_call(PLI_BYTE8 *) {
  auto a = checked(2, "$tb_peer_word");
  give(a[1] ? tb_peer_word(int(integer(a[0])), integer(a[1])) : 0);
  return 0;
}

PLI_INT32 peer_half_period_call(PLI_BYTE8 *) {
  auto a = checked(2, "$tb_peer_half_period");
  give(a[1] ? tb_peer_half_period(int(integer(a[0])), integer(a[1])) : 1000);
  return 0;
}

PLI_INT32 lane_delay_call(PLI_BYTE8 *) {
  auto a = checked(2, "$tb_lane_delay");
  give(a[1] ? tb_lane_delay(int(integer(a[0])), int(integer(a[1]))) : 0);
  return 0;
}

PLI_INT32 lane_bits_call(PLI_BYTE8 *) {
  auto a = checked(2, "$tb_lane_bits");
  give(a[1] ? tb_lane_bits(int(integer(a[0])), int(integer(a[1]))) : 0);
  return 0;
}

PLI_INT32 engine_pair_call(PLI_BYTE8 *) {
  auto a = checked(3, "$tb_engine_pair");
  if (a[2]) tb_engine_pair(int(integer(a[0])), int(integer(a[1])), integer(a[2]));
  return 0;
}

PLI_INT32 sram_access_call(PLI_BYTE8 *) {
  auto a = checked(1, "$tb_sram_access");
  if (a[0]) tb_sram_access(int(integer(a[0])));
  return 0;
}

PLI_INT32 int_size(PLI_BYTE8 *) { return 32; }

void add_function(const char *name, PLI_INT32 (*call)(PLI_BYTE8 *)) {
  s_vpi_systf_data data = {};
  data.type = vpiSysFunc;
  data.sysfunctype = vpiIntFunc;
  data.tfname = const_cast<PLI_BYTE8 *>(name);
  data.calltf = call;
  data.sizetf = int_size;
  vpi_register_systf(&data);
}

void add_task(const char *name, PLI_INT32 (*call)(PLI_BYTE8 *)) {
  s_vpi_systf_data data = {};
  data.type = vpiSysTask;
  data.tfname = const_cast<PLI_BYTE8 *>(name);
  data.calltf = call;
  vpi_register_systf(&data);
}

void register_calls() {
  add_function("$tb_start", start_call);
  add_function("$tb_tick", tick_call);
  add_function("$tb_exit_code", exit_code_call);
  add_function("$tb_peer_word", peer_word_call);
  add_function("$tb_peer_half_period", peer_half_period_call);
  add_function("$tb_lane_delay", lane_delay_call);
  add_function("$tb_lane_bits", lane_bits_call);
  add_task("$tb_engine_pair", engine_pair_call);
  add_task("$tb_sram_access", sram_access_call);
}

}  // namespace

extern "C" {
void (*vlog_startup_routines[])() = {register_calls, nullptr};
}
