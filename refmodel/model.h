#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <list>
#include <map>
#include <string>
#include <vector>

#include "frames.h"

namespace tme {

// Fields of an expected LAND that the documents leave open. A loose has_tag
// may be set or clear, but when set its tag word must be the message's tag.
// The interface note defines the unexpected flag for the first fragment only,
// so later fragments landing in an unexpected buffer may carry either value.
enum Loose : unsigned {
  kLooseTruncated = 1u << 0,
  kLooseHasTag = 1u << 1,
  kLooseSource = 1u << 2,
  kLooseWord4 = 1u << 3,
  kLooseUnexpected = 1u << 4,
  kLooseCompletion = 1u << 5,   // any completion of the receive: a record, or a completing LAND of no bytes
};

struct Expect {
  enum Kind { kLandItem, kRecordItem } kind = kLandItem;
  Land land;
  unsigned loose = 0;
  Record record;
  std::string origin;
};

std::string expect_text(const Expect &expect);

// Empty when the LAND fits the expectation, otherwise the differences.
std::string compare_land(const Expect &expect, const Land &seen);
std::string compare_record(const Expect &expect, const Record &seen);

struct GetWindow {
  uint32_t offset = 0;
  uint32_t length = 0;
  uint16_t tag = 0;             // of the first request
  uint16_t latest_tag = 0;      // of the latest request, first or again
  uint32_t latest_offset = 0;
  uint32_t landed = 0;          // bytes landed from offset on
  int requests = 0;             // re-requests allowed now
  bool owed = false;            // a re-request must come
  int rerequests = 0;
};

// A matched rendezvous transfer, from its match to its FIN.
struct Transfer {
  int endpoint = 0;
  int handle = 0;
  uint32_t sender_handle = 0;
  Key key;
  bool any_tag = false;
  uint64_t address = 0;
  uint32_t buffer_length = 0;
  uint32_t message_length = 0;
  uint32_t length = 0;          // bytes to move, min(message, buffer)
  bool truncated = false;
  Bytes data;
  uint32_t next_get = 0;        // offset of the next new get
  uint32_t landed = 0;
  std::vector<GetWindow> gets;
  bool landed_all = false;
  bool fin_seen = false;
};

// An error as the engine reports it to the register block. The fields of
// some codes depend on state the testbench does not see.
struct ErrorReport {
  int code = 0;
  int endpoint = 0;
  bool fields_known = false;
  uint32_t field0 = 0;
  uint32_t field1 = 0;
};

constexpr int kErrorProtocol = 0x02;
constexpr int kErrorThreshold = 0x05;
constexpr int kErrorDisabled = 0x09;

// A match result as the protocol engine takes it (kind and outcome as in the
// result stream). The handle is meaningful for outcomes 0 and 2 to 5.
struct Outcome {
  int kind = 0;
  int outcome = 0;
  int handle = 0;
};

struct EndpointCounts {
  uint64_t matched = 0;                 // EP_COUNT
  uint64_t message_credits_returned = 0;
  uint64_t posted_credits_returned = 0;
  uint64_t slots_returned = 0;
  uint64_t unexpected_landings = 0;
  uint64_t operations = 0;
  uint64_t stored = 0;                  // headers stored as unexpected
  uint64_t posts = 0;
  uint64_t cancels_found = 0;
  uint64_t cancels_not_found = 0;
  uint64_t truncations = 0;
  uint64_t gets = 0;
  uint64_t rerequests = 0;
  uint64_t fins = 0;
  uint64_t threshold_errors = 0;
};

class Model {
 public:
  Model();

  // OPERATIONS IN COMMIT ORDER
  // EAGER, EAGER_CONT and RTS. For an RTS, data is the whole message as the
  // sender holds it.
  void network(const NetFrame &frame, const Bytes &data = Bytes());
  void post(const Post &post);
  void cancel(const Cancel &cancel);

  // Bypasses the endpoint queues, so it is applied when it is sent.
  void ubuf_add(const UbufAdd &add);

  // An EAGER_CONT that the network chip sends for a slot it never opened, a
  // protocol engine error. Any other EAGER_CONT on a free slot is a model error.
  void expect_stray_cont(int endpoint) { ++stray_conts_[size_t(endpoint)]; }

  // The network chip gave up an open message at the revoke of its endpoint.
  // The receive still completes once, with a status the documents leave open.
  void abandon_slot(int endpoint, int slot);

  // Clears everything the core reset clears.
  void core_reset();

  // EAGER_THRESHOLD as accepted by the engine.
  void set_threshold(uint32_t bytes) { threshold_ = bytes; }
  uint32_t threshold() const { return threshold_; }

  // MATCH RESULTS IN ORDER, per endpoint
  std::array<std::vector<Outcome>, kEndpoints> outcomes;

  // ERROR CAPTURE
  void report_error(const ErrorReport &report) { reported_.push_back(report); }
  void clear_errors() { reported_.clear(); }
  const std::vector<ErrorReport> &reported() const { return reported_; }
  void clear_rings();

  // EXPECTED HOST FRAMES
  // Items of one endpoint in commit order. Rendezvous landings are not in
  // these streams because get responses bypass the endpoint queues.
  std::deque<Expect> &stream(int endpoint) { return streams_[size_t(endpoint)]; }

  // RENDEZVOUS
  std::string check_get_req(const GetReq &request);
  std::string check_get_land(const Land &land);
  std::string check_fin(const Fin &fin);
  bool is_transfer_handle(int endpoint, int handle) const;
  Transfer *transfer_by_sender(uint32_t sender_handle);
  const std::map<uint32_t, Transfer> &transfers() const { return transfers_; }

  // Moves the byte that the next rendezvous LAND is expected at, to show that
  // a wrong landing is caught.
  uint32_t plant_shift = 0;

  // The get of this sender that holds offset was open at a network retrain,
  // so it must be requested again, once.
  void require_rerequest(uint32_t sender_handle, uint32_t offset);
  GetWindow *get_of(uint32_t sender_handle, uint32_t offset);
  std::string unmet_rerequests() const;
  void count_rerequest(int endpoint) { ++counts_[size_t(endpoint)].rerequests; }

  // STATE FOR CHECKS
  const EndpointCounts &counts(int endpoint) const { return counts_[size_t(endpoint)]; }
  size_t posted_entries(int endpoint) const { return endpoints_[size_t(endpoint)].posted.size(); }
  size_t unexpected_entries(int endpoint) const { return endpoints_[size_t(endpoint)].unexpected.size(); }
  int open_slots(int endpoint) const;
  size_t stalled_operations(int endpoint) const { return endpoints_[size_t(endpoint)].stalled.size(); }
  size_t ring_fill(int endpoint) const { return endpoints_[size_t(endpoint)].ring.size(); }
  bool empty(int endpoint) const;
  const std::vector<std::string> &errors() const { return errors_; }
  std::vector<std::string> take_errors_from(size_t first);

 private:
  struct Receive {
    int handle = 0;
    Key key;
    bool any_source = false;
    bool any_tag = false;
    uint64_t address = 0;
    uint32_t length = 0;
  };

  struct Unexpected {
    int id = 0;
    bool rts = false;
    Key key;
    uint32_t message_length = 0;
    uint64_t ubuf_address = 0;
    uint32_t ubuf_size = 0;
    int ring_index = 0;
    bool done = false;
    bool clipped = false;
    bool above_threshold = false;
    uint32_t sender_handle = 0;
    Bytes data;
  };

  // Where the fragments of an open eager message go.
  struct Slot {
    enum State { kFree, kToUbuf, kToReceive, kDiscard } state = kFree;
    int unexpected_id = 0;
    Receive receive;
    Key key;
    uint32_t message_length = 0;
    bool via_ubuf = false;
    int ring_index = 0;
    bool clipped = false;
  };

  struct Ubuf {
    uint64_t address = 0;
    uint32_t size = 0;
    int ring_index = 0;
  };

  struct Operation {
    enum Kind { kNet, kPost, kCancel } kind = kNet;
    NetFrame net;
    Bytes data;
    Post post;
    Cancel cancel;
  };

  struct Endpoint {
    std::list<Receive> posted;
    std::list<Unexpected> unexpected;
    std::array<Slot, kEagerSlots> slots;
    std::deque<Ubuf> ring;
    uint64_t ring_pushed = 0;
    std::deque<Operation> stalled;
  };

  void apply(int endpoint, const Operation &operation);
  bool needs_ubuf(int endpoint, const Operation &operation) const;
  void eager_first(int endpoint, const NetFrame &frame);
  void eager_cont(int endpoint, const NetFrame &frame);
  void rts(int endpoint, const NetFrame &frame, const Bytes &data);
  void do_post(int endpoint, const Post &post);
  void do_cancel(int endpoint, const Cancel &cancel);

  std::list<Receive>::iterator find_receive(Endpoint &ep, const Key &key);
  void land_to_receive(int endpoint, Slot &delivery, uint32_t offset, const Bytes &payload, bool last,
                       const std::string &origin);
  void land_to_ubuf(int endpoint, Unexpected &message, uint32_t offset, const Bytes &payload, bool first,
                    const std::string &origin);
  void start_transfer(int endpoint, const Receive &receive, const Key &key, uint32_t message_length,
                      uint32_t sender_handle, const Bytes &data);
  void push_record(int endpoint, const Record &record, const std::string &origin);
  void result(int endpoint, int kind, int outcome, int handle) {
    outcomes[size_t(endpoint)].push_back(Outcome{kind, outcome, handle});
  }
  void error(const std::string &text) { errors_.push_back(text); }

  std::array<Endpoint, kEndpoints> endpoints_;
  std::array<std::deque<Expect>, kEndpoints> streams_;
  std::array<EndpointCounts, kEndpoints> counts_;
  std::map<uint32_t, Transfer> transfers_;
  std::vector<std::string> errors_;
  int next_unexpected_id_ = 1;
  uint32_t threshold_ = 4096;
  std::vector<ErrorReport> reported_;
  std::array<int, kEndpoints> stray_conts_{};
};

}  // namespace tme
