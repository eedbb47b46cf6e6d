// Table layouts and bin hashing private to the match unit.
package match_pkg;
  import tme_pkg::*;

  // RAM NUMBERS
  localparam int RAMS       = 18;
  localparam int RAM_P0     = 0;     // posted entries, RAMs 0 to 6
  localparam int RAM_P1     = 1;
  localparam int RAM_P2     = 2;
  localparam int RAM_P3     = 3;
  localparam int RAM_U0     = 7;     // unexpected entries, RAMs 7 to 13
  localparam int RAM_U1     = 8;
  localparam int RAM_U2     = 9;
  localparam int RAM_U3     = 10;
  localparam int RAM_PHEAD  = 14;
  localparam int RAM_PTAIL  = 15;
  localparam int RAM_UHEAD  = 16;
  localparam int RAM_UTAIL  = 17;

  typedef logic [9:0]  index_t;
  typedef logic [17:0] word_t;
  typedef logic [8:0]  bin_t;        // bin inside one endpoint
  typedef word_t [6:0] entry_words_t;

  // POSTED CLASSES
  localparam logic [1:0] CLASS_EXACT      = 2'd0;
  localparam logic [1:0] CLASS_ANY_SOURCE = 2'd1;
  localparam logic [1:0] CLASS_ANY_TAG    = 2'd2;
  localparam logic [1:0] CLASS_ANY_BOTH   = 2'd3;

  typedef struct packed {
    match_key_t  key;
    logic [14:0] handle;
    logic [15:0] number;
    index_t      bin_next;
    logic        bin_last;          // bin_next points to the entry itself
    index_t      order_prev;
    index_t      order_next;
  } posted_entry_t;

  typedef struct packed {
    match_key_t key;
    logic       kind;               // 0 eager, 1 RTS
    logic [7:0] exact_bin;          // hash of the key, kept for the unlink of a wildcard post
    index_t     exact_next;
    logic       exact_last;
    index_t     exact_prev;
    index_t     comm_next;
    logic       comm_last;
    index_t     comm_prev;
  } unexpected_entry_t;

  // POSTED LAYOUT
  // Word 0 carries an end-of-bin bit next to the pointer, so a walk sees the
  // end of its list without comparing the pointer.
  function automatic entry_words_t posted_pack(input posted_entry_t e);
    entry_words_t w;
    w[0] = {e.bin_next, e.bin_last, e.handle[6:0]};
    w[1] = {e.order_prev, e.handle[14:8], e.key[0]};
    w[2] = {e.order_next, e.key[8:1]};
    w[3] = {e.number, e.key[10:9]};
    w[4] = e.key[28:11];
    w[5] = e.key[46:29];
    w[6] = {e.handle[7], e.key[63:47]};
    return w;
  endfunction

  function automatic posted_entry_t posted_unpack(input entry_words_t w);
    posted_entry_t e;
    e.key        = {w[6][16:0], w[5], w[4], w[3][1:0], w[2][7:0], w[1][0]};
    e.handle     = {w[1][7:1], w[6][17], w[0][6:0]};
    e.number     = w[3][17:2];
    e.bin_next   = w[0][17:8];
    e.bin_last   = w[0][7];
    e.order_prev = w[1][17:8];
    e.order_next = w[2][17:8];
    return e;
  endfunction

  // UNEXPECTED LAYOUT
  // Key bits 63 to 11 sit where the posted layout has them. Every entry of
  // one exact bin holds the same bin number in word 0, so a rewrite of a next
  // pointer in that bin knows the low bits of the word.
  function automatic entry_words_t unexpected_pack(input unexpected_entry_t e);
    entry_words_t w;
    w[0] = {e.exact_next, e.exact_last, e.exact_bin[6:0]};
    w[1] = {e.comm_next, e.comm_last, 7'd0};
    w[2] = {e.exact_prev, e.kind, e.key[6:0]};
    w[3] = {e.comm_prev, 4'd0, e.key[10:7]};
    w[4] = e.key[28:11];
    w[5] = e.key[46:29];
    w[6] = {e.exact_bin[7], e.key[63:47]};
    return w;
  endfunction

  function automatic unexpected_entry_t unexpected_unpack(input entry_words_t w);
    unexpected_entry_t e;
    e.key        = {w[6][16:0], w[5], w[4], w[3][3:0], w[2][6:0]};
    e.kind       = w[2][7];
    e.exact_bin  = {w[6][17], w[0][6:0]};
    e.exact_next = w[0][17:8];
    e.exact_last = w[0][7];
    e.comm_next  = w[1][17:8];
    e.comm_last  = w[1][7];
    e.exact_prev = w[2][17:8];
    e.comm_prev  = w[3][17:8];
    return e;
  endfunction

  // BIN WORDS
  function automatic word_t bin_word(input logic valid, input index_t index);
    return {7'd0, valid, index};
  endfunction

  // BIN HASH
  // The salt selects which rotated copies are folded in, so it changes
  // which keys collide and not only where the bins land. The hash is linear
  // over the key bits, so the hash of a class is the XOR of the hashes of the
  // fields it keeps, and one set of field hashes serves all classes.
  function automatic logic [7:0] bin_mix(input logic [15:0] folded, input logic [31:0] salt);
    logic [15:0] mixed;
    mixed = folded ^ ({folded[10:0], folded[15:11]} & salt[15:0])
                   ^ ({folded[2:0], folded[15:3]} & salt[31:16]);
    return mixed[15:8] ^ mixed[7:0];
  endfunction

  typedef struct packed {
    logic [7:0] communicator;
    logic [7:0] source;
    logic [7:0] tag;
  } field_hash_t;

  function automatic field_hash_t field_hashes(input match_key_t key, input logic [31:0] salt);
    field_hash_t h;
    h.communicator = bin_mix(key.communicator, salt);
    h.source       = bin_mix({key.source[8:0], key.source[15:9]}, salt);
    h.tag          = bin_mix({key.tag[28:16], key.tag[31:29]} ^ {key.tag[4:0], key.tag[15:5]}, salt);
    return h;
  endfunction

  function automatic bin_t posted_bin(input field_hash_t h, input logic [1:0] class_id);
    case (class_id)
      CLASS_EXACT:      return {1'b0, h.communicator ^ h.source ^ h.tag};
      CLASS_ANY_SOURCE: return {2'b10, h.communicator[6:0] ^ h.tag[6:0]};
      CLASS_ANY_TAG:    return {3'b110, h.communicator[5:0] ^ h.source[5:0]};
      default:          return {3'b111, h.communicator[5:0]};
    endcase
  endfunction

  function automatic bin_t exact_bin(input field_hash_t h);
    return {1'b0, h.communicator ^ h.source ^ h.tag};
  endfunction

  function automatic bin_t comm_bin(input logic [7:0] communicator_hash);
    return {1'b1, communicator_hash};
  endfunction

  // FIT
  // Keys are compared in two steps. Two-bit pieces are compared as an entry
  // enters the compare stage, and the fields are put together from those
  // flags in the stage itself.
  typedef logic [31:0] key_pairs_t;   // [31:24] communicator, [23:16] source, [15:0] tag

  function automatic key_pairs_t key_pairs(input match_key_t stored, input match_key_t probe);
    key_pairs_t pairs;
    for (int i = 0; i < 32; i++) pairs[i] = stored[2*i +: 2] == probe[2*i +: 2];
    return pairs;
  endfunction

  function automatic logic [7:0] handle_pairs(input logic [14:0] stored, input logic [14:0] probe);
    logic [15:0] stored_wide;
    logic [15:0] probe_wide;
    logic [7:0]  pairs;
    stored_wide = {1'b0, stored};
    probe_wide  = {1'b0, probe};
    for (int i = 0; i < 8; i++) pairs[i] = stored_wide[2*i +: 2] == probe_wide[2*i +: 2];
    return pairs;
  endfunction

  function automatic logic key_fits(input key_pairs_t pairs, input logic any_source, input logic any_tag);
    return &pairs[31:24]
        && (any_source || &pairs[23:16])
        && (any_tag || &pairs[15:0]);
  endfunction

  // COMMIT TYPES
  typedef enum logic [2:0] {
    COMMIT_NONE,
    COMMIT_POSTED_REMOVE,
    COMMIT_POSTED_INSERT,
    COMMIT_UNEXP_INSERT,
    COMMIT_UNEXP_REMOVE
  } commit_type_t;

  // RAMs that a commit step reads or writes, given the commit's flags. A RAM
  // left out of a step is free for the search in that cycle, so every write
  // and every read-modify-write read of the step must be listed.
  function automatic logic [RAMS-1:0] commit_rams(input commit_type_t kind, input logic [1:0] step,
                                                  input logic [3:0] flag);
    logic [RAMS-1:0] r;
    r = '0;
    case (kind)
      // flags: 0 has bin predecessor, 1 tail of its bin, 2 oldest, 3 newest
      COMMIT_POSTED_REMOVE:
        case (step)
          2'd0: begin
            r[RAM_P0]    = flag[0];
            r[RAM_PHEAD] = !flag[0];
            r[RAM_PTAIL] = flag[1];
            r[RAM_P1]    = !flag[3];
            r[RAM_P2]    = !flag[2];
          end
          2'd1: r[RAM_P0] = 1'b1;
          2'd2: begin r[RAM_P1] = !flag[3]; r[RAM_P2] = !flag[2]; end
          default: ;
        endcase

      // flags: 0 bin had a tail, 2 list had a newest entry
      COMMIT_POSTED_INSERT:
        case (step)
          2'd0: begin r[6:0] = '1; r[RAM_PTAIL] = 1'b1; r[RAM_PHEAD] = !flag[0]; end
          2'd1: begin r[RAM_P0] = flag[0]; r[RAM_P2] = flag[2]; end
          default: ;
        endcase

      // flags: 0 exact bin had a tail, 1 communicator bin had a tail
      COMMIT_UNEXP_INSERT:
        case (step)
          2'd0: begin r[13:7] = '1; r[RAM_UTAIL] = 1'b1; end
          2'd1: begin
            r[RAM_U0]    = flag[0];
            r[RAM_U1]    = flag[1];
            r[RAM_UHEAD] = !flag[0];
            r[RAM_UTAIL] = 1'b1;
          end
          2'd2: r[RAM_UHEAD] = !flag[1];
          default: ;
        endcase

      // flags: 0 exact head, 1 exact tail, 2 communicator head, 3 communicator tail
      COMMIT_UNEXP_REMOVE:
        case (step)
          2'd0: begin
            r[RAM_U0]    = !flag[0];
            r[RAM_U1]    = !flag[2];
            r[RAM_U2]    = !flag[1];
            r[RAM_U3]    = !flag[3];
            r[RAM_UHEAD] = flag[0];
            r[RAM_UTAIL] = flag[1];
          end
          2'd1: begin r[RAM_U0] = 1'b1; r[RAM_UHEAD] = flag[2]; r[RAM_UTAIL] = flag[3]; end
          2'd2: begin r[RAM_U2] = !flag[1]; r[RAM_U3] = !flag[3]; end
          default: ;
        endcase
      default: ;
    endcase
    return r;
  endfunction

endpackage
