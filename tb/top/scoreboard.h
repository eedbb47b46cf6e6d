#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "frames.h"
#include "host_peer.h"
#include "model.h"

namespace tme {

// Checks everything the engine sends against the reference model. The model
// is fed in commit order: the commit probe reports every push into an
// endpoint queue, and the push is paired with the oldest frame of that kind
// that the peers sent to the endpoint.
class Scoreboard {
 public:
  Model model;
  uint64_t now_ps = 0;
  bool probe_mode = true;
  bool plant_error = false;     // shifts the next expected LAND address, to show a mismatch is caught
  bool plant_register = false;  // adds one to the next register value the testbench expects

  void error(const std::string &text);
  void assertion(const std::string &text);

  // After a link domain reset alone the core and the link disagree until a
  // core reset, so errors in between are kept as notes.
  void suspend_checks();
  bool checks_suspended() const { return suspended_; }
  const std::vector<std::string> &notes() const { return notes_; }
  void count(const std::string &name, long amount = 1) { counters_[name] += amount; }

  // Register values the testbench can predict, by address. False when it cannot.
  std::function<bool(int address, uint32_t &value)> register_model;
  std::function<void(uint32_t bits)> on_clear;     // an accepted CLEAR write
  std::function<void(uint32_t data)> on_trace_control;
  long counter(const std::string &name) const;
  const std::map<std::string, long> &counters() const { return counters_; }
  const std::vector<std::string> &errors() const { return errors_; }

  // STIMULUS AS SENT
  void net_sent(const NetFrame &frame, const Bytes &data);
  void host_post(const Post &post);
  void host_cancel(const Cancel &cancel);
  void host_ubuf(const UbufAdd &add);
  void host_reg(const RegAccess &access, const RegExpect &expect);

  // COMMIT ORDER
  void probe(int endpoint, int kind, const Key &key, bool any_source, bool any_tag, int handle);

  // ENGINE OUTPUT
  void host_land(const Land &land);
  void host_record(const Record &record);
  void host_reg_data(const RegData &data);
  // The newest answer to a read of the address since it was last forgotten.
  bool read_value(int address, uint32_t &value) const {
    auto it = last_read_.find(address);
    if (it == last_read_.end()) return false;
    value = it->second;
    return true;
  }
  void forget_read(int address) { last_read_.erase(address); }
  void get_req(const GetReq &request);

  // The network chip gave up the open message in this slot at a revoke.
  void abandoned(int endpoint, int slot);
  void fin(const Fin &fin);

  // RESETS
  void core_reset();
  void host_flushed();
  void network_flushed();
  bool in_reset() const { return in_reset_; }
  bool network_in_reset() const { return network_in_reset_; }

  // END OF CASE
  bool quiet() const;
  std::string leftovers() const;
  std::string final_checks();
  uint32_t sure_enabled() const { return sure_enabled_; }
  bool endpoint_may_be_disabled(int endpoint) const { return !((sure_enabled_ >> endpoint) & 1); }

 private:
  struct NetPending {
    NetFrame frame;
    Bytes data;
    bool sure_enabled = false;  // the enable was answered before the frame left
    uint64_t order = 0;
  };
  struct HostPending {
    bool cancel = false;
    Post post;
    Cancel cancel_op;
    bool sure_enabled = false;
    uint64_t order = 0;
  };
  struct RegPending {
    RegAccess access;
    RegExpect expect;
  };

  void apply_net(const NetPending &pending);
  void apply_host(const HostPending &pending);
  void dropped(int endpoint, bool sure_enabled, const std::string &what, int host_kind = 0);
  void count_drop(int endpoint, int host_kind);
  void retire_for_event(int endpoint);
  void empty_read(uint32_t value);

  std::array<std::deque<NetPending>, kEndpoints> net_pending_;
  std::array<int, kEndpoints> cuts_due_{};   // slots given up at a revoke, closed by a push of the engine
  std::array<std::deque<HostPending>, kEndpoints> host_pending_;
  std::deque<RegPending> reg_pending_;
  std::map<int, uint32_t> last_read_;
  std::array<long, kEndpoints> drops_{}, events_{};
  uint32_t sure_enabled_ = 0;
  uint32_t sure_disabled_ = 0;      // the disable was answered and no enable sent since
  uint32_t read_empty_ = 0;         // disabled endpoints that EP_EMPTY has shown empty
  bool in_reset_ = false;           // from a core reset to the host link's flush
  bool network_in_reset_ = false;   // from a core reset to the network link's flush
  bool suspended_ = false;
  uint64_t next_order_ = 0;
  size_t model_errors_at_suspend_ = 0;
  std::vector<std::string> notes_;
  std::map<std::string, long> counters_;
  std::vector<std::string> errors_;
};

}  // namespace tme
