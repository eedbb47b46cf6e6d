`verilator_config
// Renumbering state read by the harness through the scope table
public_flat_rd -module "match_endpoint" -var "rn_active"
public_flat_rd -module "match_endpoint" -var "rn_write_go"
public_flat_rd -module "match_endpoint" -var "rn_cursor"
public_flat_rd -module "match_endpoint" -var "search_load"
public_flat_rd -module "match_endpoint" -var "search_valid"
public_flat_rd -module "match_endpoint" -var "commit_start"
public_flat_rd -module "match_endpoint" -var "is_header"
public_flat_rd -module "match_endpoint" -var "cand_valid"
public_flat_rd -module "match_endpoint" -var "cand_index"
// Commit pipeline, list registers and the clearing after reset
public_flat_rd -module "match_endpoint" -var "c_active"
public_flat_rd -module "match_endpoint" -var "c_first"
public_flat_rd -module "match_endpoint" -var "c_settle"
public_flat_rd -module "match_endpoint" -var "search_finished"
public_flat_rd -module "match_endpoint" -var "rn_read_go"
public_flat_rd -module "match_endpoint" -var "rn_phase"
public_flat_rd -module "match_endpoint" -var "c_entry"
public_flat_rd -module "match_endpoint" -var "newest"
public_flat_rd -module "match_endpoint" -var "number_last"
public_flat_rd -module "match_endpoint" -var "rn_value"
public_flat_rd -module "match_endpoint" -var "init_busy"
