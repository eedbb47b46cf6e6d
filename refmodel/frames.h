#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tme {

using Word = uint32_t;
using Words = std::vector<Word>;
using Bytes = std::vector<uint8_t>;

// LINE WORDS
constexpr Word kIdle = 0x00000000u;
constexpr Word kTrainA = 0xCCCCCCCCu;
constexpr Word kTrainMark = 0xAAAAAAAAu;
constexpr Word kInfoMagic = 0x96u;

// SIZES
constexpr int kEndpoints = 16;
constexpr int kMatchUnits = 8;
constexpr int kUnitEntries = 1024;
constexpr int kSeqModulo = 128;
constexpr int kReplayWindow = 32;
constexpr int kIdleRun = 80;
constexpr int kMinNetWords = 16;
constexpr int kMaxFrameWords = 72;
constexpr int kMaxFragmentBytes = 256;
constexpr int kBlockBytes = 64;
constexpr int kRegionBlocks = 16;
constexpr int kEagerSlots = 16;
constexpr int kRingSize = 64;
constexpr int kGetBytes = 2048;
constexpr int kHostQueueCredits = 8;
constexpr int kHostControlCredits = 16;

enum FrameType : int {
  kCtrl = 1,
  kEager = 2,
  kEagerCont = 3,
  kRts = 4,
  kGetResp = 5,
  kGetReq = 6,
  kFin = 7,
  kPost = 8,
  kCancel = 9,
  kUbufAdd = 10,
  kRegWr = 11,
  kRegRd = 12,
  kLand = 13,
  kComplete = 14,
  kRegData = 15,
};

const char *type_name(int type);

enum Status : int {
  kDone = 0,
  kTruncated = 1,
  kCancelled = 2,
  kNotCancelled = 3,
  kAborted = 4,
  kError = 5,
};

const char *status_name(int status);

// CRC-32/BZIP2 over words, most significant byte first
uint32_t crc32_words(const Word *words, size_t count);
inline uint32_t crc32_words(const Words &words, size_t begin, size_t end) {
  return crc32_words(words.data() + begin, end - begin);
}

// PAYLOAD PACKING
Words pack_bytes(const Bytes &bytes);
Bytes unpack_bytes(const Words &words, size_t first_word, size_t count);
inline size_t payload_words(size_t bytes) { return (bytes + 3) / 4; }

// FRAMING AND TRAINING WORDS
struct Framing {
  int type = 0;
  int length = 0;
  int seq = 0;
  int ack = 0;
  bool nak = false;
  int hint = 0;   // engine to host: queue pool [5:2] and the two low bits of its count [1:0]
};

Word pack_framing(const Framing &framing);
bool unpack_framing(Word word, Framing &framing);

struct TrainInfo {
  bool locked = false;
  bool flush = false;
  int next_expected = 0;
};

Word pack_train_info(const TrainInfo &info);
bool unpack_train_info(Word word, TrainInfo &info);

struct CreditWord {
  int pool = 0;
  bool revoke = false;
  bool release = false;
  uint16_t count = 0;
};

Word pack_credit(const CreditWord &credit);
CreditWord unpack_credit(Word word);

// MATCH KEY
struct Key {
  uint16_t communicator = 0;
  uint16_t source = 0;
  uint32_t tag = 0;
  bool operator==(const Key &other) const {
    return communicator == other.communicator && source == other.source && tag == other.tag;
  }
};

std::string key_text(const Key &key);

// NETWORK CHIP TO ENGINE
struct NetFrame {
  int type = kEager;
  int endpoint = 0;
  int slot = 0;
  bool last = true;
  Key key;
  uint32_t message_length = 0;
  uint32_t offset = 0;          // EAGER_CONT and GET_RESP
  uint32_t sender_handle = 0;   // RTS
  uint16_t get_tag = 0;         // GET_RESP
  Bytes payload;
};

Words net_header_words(const NetFrame &frame);
bool parse_net_frame(int type, const Words &header, const Words &payload_words, NetFrame &frame,
                     std::string &error);

// ENGINE TO NETWORK CHIP
struct GetReq {
  uint32_t sender_handle = 0;
  uint32_t offset = 0;
  uint32_t length = 0;
  uint16_t tag = 0;
};

struct Fin {
  int status = 0;
  uint32_t sender_handle = 0;
  uint32_t bytes = 0;
};

inline int get_tag_slot(uint16_t tag) { return (tag >> 5) & 63; }
inline int get_tag_epoch(uint16_t tag) { return (tag >> 1) & 15; }
inline int get_tag_generation(uint16_t tag) { return tag & 1; }

Words get_req_header_words(const GetReq &request);
Words fin_header_words(const Fin &fin);
bool parse_get_req(const Words &header, GetReq &request, std::string &error);
bool parse_fin(const Words &header, Fin &fin, std::string &error);

// HOST BRIDGE TO ENGINE
struct Post {
  int endpoint = 0;
  bool any_source = false;
  bool any_tag = false;
  int handle = 0;
  Key key;
  uint64_t address = 0;
  uint32_t length = 0;
};

struct Cancel {
  int endpoint = 0;
  bool any_source = false;
  bool any_tag = false;
  int handle = 0;
  Key key;
};

struct UbufAdd {
  int endpoint = 0;
  uint32_t size = 0;
  std::vector<uint64_t> addresses;
};

struct RegAccess {
  bool write = false;
  int request_tag = 0;
  int address = 0;
  uint32_t data = 0;
};

Words post_header_words(const Post &post);
Words cancel_header_words(const Cancel &cancel);
Words ubuf_header_words(const UbufAdd &add);
Words ubuf_payload_words(const UbufAdd &add);
Words reg_header_words(const RegAccess &access);

// ENGINE TO HOST BRIDGE
struct Land {
  bool complete = false;
  bool unexpected = false;
  bool truncated = false;
  bool has_tag = false;
  int endpoint = 0;
  int bytes = 0;
  int handle = 0;               // handle, or ring index in [5:0] when unexpected
  uint16_t source = 0;
  uint64_t address = 0;
  uint32_t word4 = 0;           // message length (matched) or tag (unexpected)
  uint32_t tag = 0;             // only when has_tag
  Bytes payload;
};

struct Record {
  int status = 0;
  bool from_ubuf = false;
  int endpoint = 0;
  int ring_index = 0;
  int handle = 0;
  uint32_t length = 0;
};

struct RegData {
  bool event = false;
  int request_tag = 0;
  bool refused = false;
  int address = 0;
  int event_code = 0;
  int endpoint = 0;
  uint32_t data = 0;
};

Words land_words(const Land &land);
Words complete_words(const std::vector<Record> &records);
Words reg_data_words(const RegData &data);
bool parse_land(const Words &body, Land &land, std::string &error);
bool parse_complete(const Words &body, std::vector<Record> &records, std::string &error);
bool parse_reg_data(const Words &body, RegData &data, std::string &error);

std::string land_text(const Land &land);
std::string record_text(const Record &record);

// WHOLE FRAMES ON THE WIRE
// Style of a frame as sent by each side, which decides where the CRC words go.
enum class Sender { kNetworkChip, kEngineToNetwork, kHostBridge, kEngineToHost };

// Number of header words of a data frame with a header CRC, -1 for frames
// without one (every frame the engine sends to the host, and CTRL).
int header_words_of(Sender sender, int type);

// Builds a frame with sequence, acknowledgement and both CRCs filled in.
Words build_frame(Sender sender, int type, const Words &header, const Words &payload, int seq, int ack,
                  bool nak);

// Checks the CRCs of a whole frame and splits it. For frames without a header
// CRC the header is every word between framing and frame CRC.
struct SplitFrame {
  Framing framing;
  Words header;
  Words payload;
  bool header_crc_ok = true;
  bool frame_crc_ok = true;
};

bool split_frame(Sender sender, const Words &words, SplitFrame &split, std::string &error);

}  // namespace tme
