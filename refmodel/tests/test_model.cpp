#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "frames.h"
#include "model.h"

using namespace tme;

// HARNESS

namespace {

struct Test {
  const char *name;
  std::function<void()> body;
};

std::vector<Test> &registry() {
  static std::vector<Test> tests;
  return tests;
}

int failures_in_test = 0;

void fail(const char *file, int line, const std::string &text) {
  ++failures_in_test;
  printf("    %s:%d: %s\n", file, line, text.c_str());
}

#define CHECK(condition)                                 \
  do {                                                   \
    if (!(condition)) fail(__FILE__, __LINE__, #condition); \
  } while (0)

#define CHECK_EQ(a, b)                                                                            \
  do {                                                                                            \
    long long value_a = (long long)(a), value_b = (long long)(b);                                 \
    if (value_a != value_b)                                                                       \
      fail(__FILE__, __LINE__, std::string(#a " == " #b ": ") + std::to_string(value_a) + " vs " + \
                                   std::to_string(value_b));                                      \
  } while (0)

struct Register {
  Register(const char *name, std::function<void()> body) { registry().push_back({name, body}); }
};

#define TEST(name)                                  \
  void test_##name();                               \
  Register register_##name(#name, test_##name);     \
  void test_##name()

// SCENARIO BUILDERS

Bytes pattern(size_t count, unsigned seed) {
  Bytes bytes(count);
  uint32_t state = seed * 2654435761u + 1;
  for (auto &b : bytes) {
    state = state * 1103515245u + 12345u;
    b = uint8_t(state >> 16);
  }
  return bytes;
}

Key key(uint16_t communicator, uint16_t source, uint32_t tag) {
  Key k;
  k.communicator = communicator;
  k.source = source;
  k.tag = tag;
  return k;
}

Post make_post(int endpoint, int handle, Key k, bool any_source, bool any_tag, uint64_t address, uint32_t length) {
  Post p;
  p.endpoint = endpoint;
  p.handle = handle;
  p.key = k;
  p.any_source = any_source;
  p.any_tag = any_tag;
  p.address = address;
  p.length = length;
  return p;
}

Cancel make_cancel(const Post &p) {
  Cancel c;
  c.endpoint = p.endpoint;
  c.handle = p.handle;
  c.key = p.key;
  c.any_source = p.any_source;
  c.any_tag = p.any_tag;
  return c;
}

// Sends a whole eager message as fragments and returns the frames.
std::vector<NetFrame> fragments(int endpoint, int slot, Key k, const Bytes &message) {
  std::vector<NetFrame> frames;
  size_t offset = 0;
  do {
    NetFrame f;
    f.type = offset == 0 ? kEager : kEagerCont;
    f.endpoint = endpoint;
    f.slot = slot;
    f.key = k;
    f.message_length = uint32_t(message.size());
    f.offset = uint32_t(offset);
    size_t count = std::min(message.size() - offset, size_t(kMaxFragmentBytes));
    f.payload.assign(message.begin() + long(offset), message.begin() + long(offset + count));
    offset += count;
    f.last = offset == message.size();
    frames.push_back(f);
  } while (offset < message.size());
  return frames;
}

std::vector<Expect> drain(Model &model, int endpoint) {
  std::vector<Expect> items(model.stream(endpoint).begin(), model.stream(endpoint).end());
  model.stream(endpoint).clear();
  return items;
}

UbufAdd ubufs(int endpoint, uint32_t size, std::vector<uint64_t> addresses) {
  UbufAdd a;
  a.endpoint = endpoint;
  a.size = size;
  a.addresses = addresses;
  return a;
}

bool is_land(const Expect &e) { return e.kind == Expect::kLandItem; }
bool is_record(const Expect &e) { return e.kind == Expect::kRecordItem; }

// CRC-32/BZIP2 over bytes, written separately from the word version.
uint32_t crc_bytes(const uint8_t *data, size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < count; ++i) {
    crc ^= uint32_t(data[i]) << 24;
    for (int bit = 0; bit < 8; ++bit) crc = (crc & 0x80000000u) ? (crc << 1) ^ 0x04C11DB7u : crc << 1;
  }
  return ~crc;
}

}  // namespace

// FORMATS

TEST(crc_matches_bzip2_definition) {
  CHECK_EQ(crc_bytes((const uint8_t *)"123456789", 9), 0xFC891918u);
  Bytes bytes = pattern(64, 3);
  Words words = pack_bytes(bytes);
  CHECK_EQ(crc32_words(words.data(), words.size()), crc_bytes(bytes.data(), bytes.size()));
}

TEST(frames_round_trip) {
  NetFrame f;
  f.type = kEager;
  f.endpoint = 9;
  f.slot = 3;
  f.last = false;
  f.key = key(0x1234, 0x5678, 0x9abcdef0);
  f.message_length = 700;
  f.payload = pattern(36, 1);
  Words frame = build_frame(Sender::kNetworkChip, kEager, net_header_words(f), pack_bytes(f.payload), 5, 9, true);
  CHECK_EQ(frame.size(), 16);
  NetFrame longer = f;
  longer.payload.push_back(1);
  CHECK_EQ(build_frame(Sender::kNetworkChip, kEager, net_header_words(longer), pack_bytes(longer.payload), 0, 0, false).size(), 17);
  SplitFrame split;
  std::string error;
  CHECK(split_frame(Sender::kNetworkChip, frame, split, error));
  CHECK(split.header_crc_ok && split.frame_crc_ok);
  CHECK_EQ(split.framing.seq, 5);
  CHECK_EQ(split.framing.ack, 9);
  CHECK(split.framing.nak);
  NetFrame back;
  CHECK(parse_net_frame(kEager, split.header, split.payload, back, error));
  CHECK(back.key == f.key && back.payload == f.payload && back.slot == 3 && !back.last);

  frame[8] ^= 0x10;
  CHECK(split_frame(Sender::kNetworkChip, frame, split, error));
  CHECK(split.header_crc_ok && !split.frame_crc_ok);

  Land land;
  land.complete = true;
  land.has_tag = true;
  land.endpoint = 4;
  land.bytes = 36;
  land.handle = 0x7001;
  land.source = 17;
  land.address = 0x123456789abcull;
  land.word4 = 36;
  land.tag = 99;
  land.payload = pattern(36, 2);
  Words host = build_frame(Sender::kEngineToHost, kLand, land_words(land), {}, 0, 0, false);
  CHECK_EQ(host.size(), 16);
  CHECK(split_frame(Sender::kEngineToHost, host, split, error));
  CHECK(split.frame_crc_ok);
  Land parsed;
  CHECK(parse_land(split.header, parsed, error));
  Expect e;
  e.land = land;
  CHECK(compare_land(e, parsed).empty());

  land.has_tag = false;
  CHECK_EQ(build_frame(Sender::kEngineToHost, kLand, land_words(land), {}, 0, 0, false).size(), 15);
}

TEST(host_frame_sizes) {
  Post p = make_post(1, 2, key(1, 2, 3), false, false, 0x1000, 64);
  CHECK_EQ(build_frame(Sender::kHostBridge, kPost, post_header_words(p), {}, 0, 0, false).size(), 8);
  CHECK_EQ(build_frame(Sender::kHostBridge, kCancel, cancel_header_words(make_cancel(p)), {}, 0, 0, false).size(), 5);
  UbufAdd a = ubufs(1, 256, {0x100, 0x200, 0x300});
  CHECK_EQ(build_frame(Sender::kHostBridge, kUbufAdd, ubuf_header_words(a), ubuf_payload_words(a), 0, 0, false).size(),
           4 + 2 * 3);
  RegAccess w;
  w.write = true;
  CHECK_EQ(build_frame(Sender::kHostBridge, kRegWr, reg_header_words(w), {}, 0, 0, false).size(), 4);
  w.write = false;
  CHECK_EQ(build_frame(Sender::kHostBridge, kRegRd, reg_header_words(w), {}, 0, 0, false).size(), 3);
  GetReq r;
  CHECK_EQ(build_frame(Sender::kEngineToNetwork, kGetReq, get_req_header_words(r), {}, 0, 0, false).size(), 6);
}

// MATCHING

TEST(earliest_fitting_receive_wins) {
  Model m;
  Key k = key(1, 5, 9);
  m.post(make_post(0, 10, k, false, false, 0x1000, 64));
  m.post(make_post(0, 11, k, true, false, 0x2000, 64));
  m.post(make_post(0, 12, k, false, true, 0x3000, 64));
  m.post(make_post(0, 13, k, true, true, 0x4000, 64));

  auto send = [&](Key header) {
    NetFrame f = fragments(0, 0, header, pattern(8, header.tag))[0];
    m.network(f);
    auto items = drain(m, 0);
    return items.size() == 1 && is_land(items[0]) ? items[0].land.handle : -1;
  };
  CHECK_EQ(send(key(1, 5, 9)), 10);
  CHECK_EQ(send(key(1, 5, 9)), 11);
  CHECK_EQ(send(key(1, 7, 9)), 13);
  CHECK_EQ(send(key(1, 5, 4)), 12);
  CHECK_EQ(m.posted_entries(0), 0);
}

TEST(wildcards_posted_behind_specific_receives) {
  Model m;
  m.ubuf_add(ubufs(2, 1024, {0x9000}));
  m.post(make_post(2, 1, key(7, 1, 1), false, false, 0x1000, 64));
  m.post(make_post(2, 2, key(7, 0, 1), true, false, 0x2000, 64));
  m.post(make_post(2, 3, key(7, 1, 0), false, true, 0x3000, 64));

  // A header that fits only the wildcards skips the specific receive ahead of them.
  m.network(fragments(2, 0, key(7, 2, 1), pattern(8, 1))[0]);
  m.network(fragments(2, 0, key(7, 1, 5), pattern(8, 2))[0]);
  m.network(fragments(2, 0, key(7, 1, 1), pattern(8, 3))[0]);
  m.network(fragments(2, 0, key(8, 1, 1), pattern(8, 4))[0]);
  auto items = drain(m, 2);
  CHECK_EQ(items.size(), 4);
  CHECK_EQ(items[0].land.handle, 2);
  CHECK_EQ(items[1].land.handle, 3);
  CHECK(items[1].land.has_tag && items[1].land.tag == 5);
  CHECK_EQ(items[2].land.handle, 1);
  CHECK(items[3].land.unexpected);

  // An any-source any-tag receive posted first takes a header that also fits a later exact one.
  Model w;
  w.post(make_post(3, 20, key(1, 0, 0), true, true, 0x1000, 64));
  w.post(make_post(3, 21, key(1, 2, 3), false, false, 0x2000, 64));
  w.network(fragments(3, 0, key(1, 2, 3), pattern(4, 5))[0]);
  auto first = drain(w, 3);
  CHECK_EQ(first.size(), 1);
  CHECK_EQ(first[0].land.handle, 20);
  CHECK(first[0].land.has_tag && first[0].land.tag == 3 && first[0].land.source == 2);
}

TEST(messages_from_one_source_match_in_send_order) {
  Model m;
  m.ubuf_add(ubufs(0, 256, {0xA000, 0xB000}));
  Key k = key(3, 4, 5);
  m.network(fragments(0, 0, k, pattern(10, 1))[0]);
  m.network(fragments(0, 0, k, pattern(20, 2))[0]);
  drain(m, 0);
  m.post(make_post(0, 100, k, false, false, 0x1000, 64));
  m.post(make_post(0, 101, key(3, 0, 0), true, true, 0x2000, 64));
  auto items = drain(m, 0);
  CHECK_EQ(items.size(), 2);
  CHECK(is_record(items[0]) && items[0].record.handle == 100 && items[0].record.length == 10);
  CHECK_EQ(items[0].record.ring_index, 0);
  CHECK(is_record(items[1]) && items[1].record.handle == 101 && items[1].record.length == 20);
  CHECK_EQ(items[1].record.ring_index, 1);
}

TEST(cancel_racing_a_match_cancel_first) {
  Model m;
  m.ubuf_add(ubufs(1, 256, {0xC000}));
  Post p = make_post(1, 7, key(2, 3, 4), false, false, 0x1000, 64);
  m.post(p);
  m.cancel(make_cancel(p));
  m.network(fragments(1, 0, p.key, pattern(16, 1))[0]);
  auto items = drain(m, 1);
  CHECK_EQ(items.size(), 2);
  CHECK(is_record(items[0]) && items[0].record.status == kCancelled && items[0].record.length == 0);
  CHECK(is_land(items[1]) && items[1].land.unexpected && items[1].land.address == 0xC000);
  CHECK_EQ(m.counts(1).posted_credits_returned, 1);
}

TEST(cancel_racing_a_match_header_first) {
  Model m;
  Post p = make_post(1, 7, key(2, 3, 4), false, false, 0x1000, 64);
  m.post(p);
  m.network(fragments(1, 0, p.key, pattern(16, 1))[0]);
  m.cancel(make_cancel(p));
  auto items = drain(m, 1);
  CHECK_EQ(items.size(), 2);
  CHECK(is_land(items[0]) && items[0].land.complete && items[0].land.handle == 7);
  CHECK(is_record(items[1]) && items[1].record.status == kNotCancelled && items[1].record.handle == 7);
}

TEST(cancel_leaves_later_receive_of_same_key) {
  Model m;
  Post a = make_post(0, 1, key(1, 1, 1), false, false, 0x1000, 64);
  Post b = make_post(0, 2, key(1, 1, 1), false, false, 0x2000, 64);
  m.post(a);
  m.post(b);
  m.cancel(make_cancel(a));
  m.network(fragments(0, 0, a.key, pattern(4, 1))[0]);
  auto items = drain(m, 0);
  CHECK_EQ(items.size(), 2);
  CHECK_EQ(items[0].record.status, kCancelled);
  CHECK_EQ(items[1].land.handle, 2);
}

// FRAGMENTS AND TRUNCATION

TEST(multi_fragment_message_matched) {
  Model m;
  Bytes message = pattern(600, 4);
  m.post(make_post(5, 30, key(1, 2, 3), false, false, 0x10000, 1000));
  for (const NetFrame &f : fragments(5, 6, key(1, 2, 3), message)) m.network(f);
  auto items = drain(m, 5);
  CHECK_EQ(items.size(), 3);
  CHECK(!items[0].land.complete && !items[1].land.complete && items[2].land.complete);
  CHECK_EQ(items[1].land.address, 0x10000 + 256);
  CHECK_EQ(items[2].land.bytes, 88);
  CHECK_EQ(items[2].land.word4, 600);
  CHECK_EQ(m.counts(5).slots_returned, 1);
  CHECK_EQ(m.open_slots(5), 0);
}

TEST(receive_posted_between_fragments) {
  Model m;
  m.ubuf_add(ubufs(4, 4096, {0x80000}));
  Bytes message = pattern(600, 5);
  auto frames = fragments(4, 2, key(6, 7, 8), message);
  m.network(frames[0]);
  m.post(make_post(4, 55, key(6, 0, 8), true, false, 0x20000, 600));
  m.network(frames[1]);
  m.network(frames[2]);
  auto items = drain(m, 4);
  CHECK_EQ(items.size(), 4);
  CHECK(items[0].land.unexpected && items[0].land.address == 0x80000 && items[0].land.bytes == 256);
  CHECK(!items[1].land.unexpected && items[1].land.address == 0x20000 + 256 && items[1].land.handle == 55);
  CHECK(!items[2].land.complete && items[2].land.address == 0x20000 + 512 && items[2].land.bytes == 88);
  CHECK(is_record(items[3]) && items[3].record.from_ubuf && items[3].record.ring_index == 0);
  CHECK_EQ(items[3].record.status, kDone);
  CHECK_EQ(items[3].record.length, 600);
  CHECK(items[1].land.payload == Bytes(message.begin() + 256, message.begin() + 512));
}

TEST(later_fragments_in_an_unexpected_buffer_may_clear_the_flag) {
  Model m;
  m.ubuf_add(ubufs(5, 4096, {0x30000}));
  for (const NetFrame &f : fragments(5, 1, key(2, 3, 4), pattern(400, 12))) m.network(f);
  auto items = drain(m, 5);
  CHECK_EQ(items.size(), 2);

  Land first = items[0].land, later = items[1].land;
  first.unexpected = false;
  later.unexpected = false;
  CHECK(!compare_land(items[0], first).empty());
  CHECK(compare_land(items[1], later).empty());
  later.handle = 7;
  CHECK(!compare_land(items[1], later).empty());
}

TEST(truncation_of_multi_fragment_eager_then_repost) {
  Model m;
  Bytes message = pattern(1024, 6);
  m.post(make_post(3, 9, key(1, 1, 1), false, false, 0x5000, 300));
  for (const NetFrame &f : fragments(3, 4, key(1, 1, 1), message)) m.network(f);
  auto items = drain(m, 3);
  CHECK_EQ(items.size(), 3);
  CHECK(is_land(items[0]) && items[0].land.bytes == 256 && !items[0].land.complete);
  CHECK(is_land(items[1]) && items[1].land.bytes == 44 && items[1].land.address == 0x5000 + 256);
  CHECK(is_record(items[2]) && items[2].record.status == kTruncated && items[2].record.length == 1024);
  CHECK(!items[2].record.from_ubuf);

  // The handle is reposted at once and must see only the next message.
  m.post(make_post(3, 9, key(1, 1, 1), false, false, 0x6000, 300));
  m.network(fragments(3, 4, key(1, 1, 1), pattern(40, 7))[0]);
  items = drain(m, 3);
  CHECK_EQ(items.size(), 1);
  CHECK(items[0].land.complete && items[0].land.address == 0x6000 && items[0].land.bytes == 40);
}

TEST(truncated_single_fragment_completes_separately) {
  Model m;
  m.post(make_post(0, 1, key(1, 1, 1), false, false, 0x5000, 20));
  m.network(fragments(0, 0, key(1, 1, 1), pattern(36, 1))[0]);
  auto items = drain(m, 0);
  CHECK_EQ(items.size(), 2);
  CHECK(is_land(items[0]) && items[0].land.bytes == 20 && !items[0].land.complete);
  CHECK(is_record(items[1]) && items[1].record.status == kTruncated && items[1].record.length == 36);
}

TEST(unexpected_message_longer_than_its_buffer) {
  Model m;
  m.ubuf_add(ubufs(6, 100, {0x70000}));
  Bytes message = pattern(200, 8);
  m.network(fragments(6, 0, key(1, 2, 3), message)[0]);
  auto items = drain(m, 6);
  CHECK_EQ(items.size(), 1);
  CHECK(items[0].land.unexpected && items[0].land.bytes == 100 && items[0].land.word4 == 3);
  CHECK(items[0].land.payload == Bytes(message.begin(), message.begin() + 100));
  m.post(make_post(6, 77, key(1, 2, 3), false, false, 0x1000, 4096));
  items = drain(m, 6);
  CHECK_EQ(items.size(), 1);
  CHECK(is_record(items[0]) && items[0].record.status == kTruncated && items[0].record.length == 200);
}

TEST(unexpected_multi_fragment_clipped_then_posted_between) {
  Model m;
  m.ubuf_add(ubufs(6, 300, {0x70000}));
  auto frames = fragments(6, 1, key(1, 2, 3), pattern(700, 9));
  m.network(frames[0]);
  m.network(frames[1]);
  m.post(make_post(6, 12, key(1, 2, 3), false, false, 0x1000, 4096));
  m.network(frames[2]);
  auto items = drain(m, 6);
  CHECK_EQ(items.size(), 4);
  CHECK_EQ(items[1].land.bytes, 44);
  CHECK_EQ(items[2].land.address, 0x1000 + 512);
  CHECK(is_record(items[3]) && items[3].record.status == kTruncated && items[3].record.from_ubuf);
}

TEST(post_after_slot_of_landed_unexpected_message_was_reused) {
  Model m;
  m.ubuf_add(ubufs(8, 1024, {0x40000}));
  Bytes first = pattern(600, 10);
  for (const NetFrame &f : fragments(8, 5, key(1, 1, 1), first)) m.network(f);
  CHECK_EQ(m.open_slots(8), 0);

  // The network chip reuses slot 5 for a message that matches R_N.
  m.post(make_post(8, 40, key(1, 1, 2), false, false, 0x90000, 1000));
  auto second = fragments(8, 5, key(1, 1, 2), pattern(300, 11));
  m.network(second[0]);
  m.post(make_post(8, 41, key(1, 1, 1), false, false, 0xA0000, 1000));
  m.network(second[1]);
  auto items = drain(m, 8);
  CHECK_EQ(items.size(), 6);
  CHECK(items[3].land.handle == 40 && items[3].land.address == 0x90000);
  CHECK(is_record(items[4]) && items[4].record.handle == 41 && items[4].record.from_ubuf);
  CHECK_EQ(items[4].record.status, kDone);
  CHECK(is_land(items[5]) && items[5].land.handle == 40 && items[5].land.address == 0x90000 + 256);
  CHECK(items[5].land.complete);
}

TEST(unexpected_landing_waits_for_a_ring_buffer) {
  Model m;
  m.network(fragments(9, 0, key(1, 1, 1), pattern(30, 1))[0]);
  m.post(make_post(9, 3, key(1, 1, 1), false, false, 0x1000, 64));
  CHECK_EQ(m.stream(9).size(), 0);
  CHECK_EQ(m.stalled_operations(9), 2);
  m.ubuf_add(ubufs(9, 64, {0xE000, 0xF000}));
  auto items = drain(m, 9);
  CHECK_EQ(items.size(), 2);
  CHECK(items[0].land.unexpected && items[0].land.address == 0xE000 && items[0].land.handle == 0);
  CHECK(is_record(items[1]) && items[1].record.handle == 3 && items[1].record.ring_index == 0);
  m.network(fragments(9, 0, key(1, 1, 1), pattern(30, 2))[0]);
  items = drain(m, 9);
  CHECK(items[0].land.address == 0xF000 && items[0].land.handle == 1);
}

TEST(renumbering_independent_order_long_lived_any_tag) {
  Model m;
  m.post(make_post(10, 1, key(4, 2, 0), false, true, 0x1000, 64));
  for (int i = 0; i < 70000; ++i) {
    m.post(make_post(10, 2 + (i & 1023), key(4, 3, uint32_t(i)), false, false, 0x2000, 64));
    m.network(fragments(10, 0, key(4, 3, uint32_t(i)), pattern(4, unsigned(i)))[0]);
  }
  auto items = drain(m, 10);
  CHECK_EQ(items.size(), 70000);
  m.post(make_post(10, 5000, key(4, 2, 99), false, false, 0x3000, 64));
  m.network(fragments(10, 0, key(4, 2, 99), pattern(4, 1))[0]);
  items = drain(m, 10);
  CHECK_EQ(items.size(), 1);
  CHECK_EQ(items[0].land.handle, 1);
  CHECK(items[0].land.has_tag && items[0].land.tag == 99);
  CHECK_EQ(m.posted_entries(10), 1);
}

// RENDEZVOUS

TEST(rendezvous_gets_land_and_fin) {
  Model m;
  Bytes data = pattern(5000, 12);
  m.post(make_post(11, 70, key(1, 2, 3), false, false, 0x100000, 4096));
  NetFrame rts;
  rts.type = kRts;
  rts.endpoint = 11;
  rts.key = key(1, 2, 3);
  rts.message_length = 5000;
  rts.sender_handle = 0xABC;
  m.network(rts, data);
  CHECK_EQ(m.stream(11).size(), 0);

  GetReq r;
  r.sender_handle = 0xABC;
  r.offset = 0;
  r.length = 2048;
  CHECK(m.check_get_req(r).empty());
  r.offset = 2048;
  CHECK(m.check_get_req(r).empty());
  r.offset = 4096;
  r.length = 904;
  CHECK(!m.check_get_req(r).empty());

  for (uint32_t offset = 0; offset < 4096; offset += 256) {
    Land l;
    l.endpoint = 11;
    l.handle = 70;
    l.bytes = 256;
    l.source = 2;
    l.address = 0x100000 + offset;
    l.word4 = 5000;
    l.complete = offset + 256 == 4096;
    l.truncated = l.complete;
    l.payload = Bytes(data.begin() + offset, data.begin() + offset + 256);
    CHECK(m.check_get_land(l).empty());
  }
  Fin fin;
  fin.sender_handle = 0xABC;
  fin.status = kTruncated;
  fin.bytes = 4096;
  CHECK(m.check_fin(fin).empty());
  CHECK(!m.check_fin(fin).empty());
}

TEST(rendezvous_rerequest_once_after_retrain) {
  Model m;
  Bytes data = pattern(2048, 13);
  NetFrame rts;
  rts.type = kRts;
  rts.endpoint = 12;
  rts.key = key(9, 9, 9);
  rts.message_length = 2048;
  rts.sender_handle = 5;
  m.network(rts, data);
  m.post(make_post(12, 80, key(9, 9, 9), false, false, 0x200000, 8192));
  GetReq r;
  r.sender_handle = 5;
  r.length = 2048;
  CHECK(m.check_get_req(r).empty());

  Land l;
  l.endpoint = 12;
  l.handle = 80;
  l.bytes = 256;
  l.source = 9;
  l.address = 0x200000;
  l.word4 = 2048;
  l.payload = Bytes(data.begin(), data.begin() + 256);
  CHECK(m.check_get_land(l).empty());

  GetReq again = r;
  again.offset = 512;
  again.length = 1536;
  CHECK(!m.check_get_req(again).empty());
  m.require_rerequest(5, 0);
  again.offset = 128;
  again.length = 1920;
  CHECK(!m.check_get_req(again).empty());
  again.offset = 256;
  again.length = 1792;
  CHECK(m.check_get_req(again).empty());
  CHECK(!m.check_get_req(again).empty());
}

NetFrame rts_frame(int endpoint, Key k, uint32_t length, uint32_t sender_handle) {
  NetFrame rts;
  rts.type = kRts;
  rts.endpoint = endpoint;
  rts.key = k;
  rts.message_length = length;
  rts.sender_handle = sender_handle;
  return rts;
}

Land get_land(const Bytes &data, int endpoint, int handle, uint64_t base, uint32_t offset, int bytes,
              uint32_t message_length, uint16_t source) {
  Land l;
  l.endpoint = endpoint;
  l.handle = handle;
  l.bytes = bytes;
  l.source = source;
  l.address = base + offset;
  l.word4 = message_length;
  l.payload = Bytes(data.begin() + offset, data.begin() + offset + uint32_t(bytes));
  return l;
}

TEST(rendezvous_lands_in_offset_order) {
  Model m;
  Bytes data = pattern(4096, 14);
  m.post(make_post(3, 9, key(2, 2, 2), false, false, 0x400000, 4096));
  m.network(rts_frame(3, key(2, 2, 2), 4096, 21), data);
  GetReq r;
  r.sender_handle = 21;
  r.length = 2048;
  CHECK(m.check_get_req(r).empty());
  CHECK(!m.check_get_land(get_land(data, 3, 9, 0x400000, 2048, 256, 4096, 2)).empty());
  CHECK(m.check_get_land(get_land(data, 3, 9, 0x400000, 0, 256, 4096, 2)).empty());
  CHECK(!m.check_get_land(get_land(data, 3, 9, 0x400000, 0, 256, 4096, 2)).empty());
  CHECK(!m.check_get_land(get_land(data, 3, 9, 0x400000, 768, 256, 4096, 2)).empty());
  CHECK(m.check_get_land(get_land(data, 3, 9, 0x400000, 256, 256, 4096, 2)).empty());
  CHECK_EQ(m.counts(3).gets, 1);
}

TEST(rendezvous_owed_rerequest) {
  Model m;
  Bytes data = pattern(2048, 15);
  m.post(make_post(4, 10, key(3, 3, 3), false, false, 0x500000, 4096));
  m.network(rts_frame(4, key(3, 3, 3), 2048, 22), data);
  GetReq r;
  r.sender_handle = 22;
  r.length = 2048;
  r.tag = 0x0042;
  CHECK(m.check_get_req(r).empty());
  m.require_rerequest(22, 0);
  CHECK(!m.unmet_rerequests().empty());
  GetReq other_slot = r;
  other_slot.tag = 0x0062;
  CHECK(!m.check_get_req(other_slot).empty());
  GetReq again = r;
  again.tag = 0x0044;
  CHECK(m.check_get_req(again).empty());
  CHECK(m.unmet_rerequests().empty());
  CHECK_EQ(m.counts(4).rerequests, 1);
}

TEST(eager_above_threshold) {
  Model m;
  m.set_threshold(512);
  m.ubuf_add(ubufs(5, 1024, {0x7000}));
  m.post(make_post(5, 11, key(4, 4, 4), false, false, 0x600000, 4096));
  for (const NetFrame &f : fragments(5, 2, key(4, 4, 4), pattern(600, 16))) m.network(f);
  auto items = drain(m, 5);
  CHECK_EQ(items.size(), 1);
  CHECK(items[0].kind == Expect::kRecordItem && items[0].record.status == kError);
  CHECK_EQ(items[0].record.length, 600);
  CHECK_EQ(m.open_slots(5), 0);

  for (const NetFrame &f : fragments(5, 3, key(4, 4, 5), pattern(600, 17))) m.network(f);
  items = drain(m, 5);
  CHECK_EQ(items.size(), 1);
  CHECK(items[0].land.unexpected && items[0].land.bytes == 256);
  m.post(make_post(5, 12, key(4, 4, 5), false, false, 0x610000, 4096));
  items = drain(m, 5);
  CHECK_EQ(items.size(), 1);
  CHECK(items[0].record.status == kError && items[0].record.from_ubuf);
  CHECK_EQ(m.counts(5).threshold_errors, 2);
  CHECK_EQ(m.reported().size(), 2);
  CHECK_EQ(m.reported()[0].code, kErrorThreshold);
}

TEST(unexpected_rts_taken_by_post) {
  Model m;
  NetFrame rts;
  rts.type = kRts;
  rts.endpoint = 0;
  rts.key = key(1, 1, 1);
  rts.message_length = 100;
  rts.sender_handle = 77;
  m.network(rts, pattern(100, 1));
  CHECK_EQ(m.unexpected_entries(0), 1);
  m.post(make_post(0, 5, key(1, 0, 0), true, true, 0x1000, 100));
  CHECK_EQ(m.unexpected_entries(0), 0);
  CHECK(m.transfer_by_sender(77) != nullptr);
  CHECK(m.is_transfer_handle(0, 5));
  CHECK_EQ(m.counts(0).matched, 1);
}

TEST(rings_restart_after_a_flush) {
  Model m;
  m.ubuf_add(ubufs(2, 512, {0x100, 0x200, 0x300}));
  m.clear_rings();
  CHECK_EQ(m.ring_fill(2), 0);
  m.ubuf_add(ubufs(2, 512, {0x400}));
  m.network(fragments(2, 0, key(1, 1, 1), pattern(20, 3))[0]);
  auto items = drain(m, 2);
  CHECK_EQ(items.size(), 1);
  CHECK(items[0].land.address == 0x400 && items[0].land.handle == 0);
}

TEST(core_reset_clears_state) {
  Model m;
  m.ubuf_add(ubufs(0, 256, {0x1}));
  m.post(make_post(0, 1, key(1, 1, 1), false, false, 0x1000, 64));
  m.network(fragments(0, 3, key(2, 2, 2), pattern(600, 1))[0]);
  m.core_reset();
  CHECK(m.empty(0));
  CHECK_EQ(m.stream(0).size(), 0);
  CHECK_EQ(m.ring_fill(0), 0);
}

// A deliberately wrong expectation, run only on request to show that the
// runner reports a failing test.
void planted() {
  Model m;
  m.post(make_post(0, 1, key(1, 1, 1), false, false, 0x1000, 64));
  m.network(fragments(0, 0, key(1, 1, 1), pattern(8, 1))[0]);
  auto items = drain(m, 0);
  CHECK_EQ(items[0].land.handle, 2);
}

int main(int argc, char **argv) {
  if (argc > 1 && !strcmp(argv[1], "--plant")) registry().push_back({"planted_wrong_expectation", planted});
  int passed = 0, failed = 0;
  for (const Test &test : registry()) {
    failures_in_test = 0;
    test.body();
    printf("%s %s\n", failures_in_test ? "FAIL" : "pass", test.name);
    (failures_in_test ? failed : passed)++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
