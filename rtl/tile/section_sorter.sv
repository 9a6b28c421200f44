// Section sorter with the message decoder, descriptor store, job sequencing and drain.
module section_sorter #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_active,
  input  logic [8:0]   carrier,

  // DESCRIPTOR PORT
  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [31:0]  dsc_data,
  input  logic         dsc_first,
  input  logic         dsc_last,

  // FILL
  output logic         fill_valid,
  output logic [1:0]   fill_buffer,
  input  logic         job_valid,
  input  logic [1:0]   job_buffer,
  input  logic [3:0]   job_axc,
  input  logic [3:0]   job_sf,
  input  logic [3:0]   job_sym,
  input  logic         job_n1536,

  // ENGINE
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_idft,
  output logic         cmd_n1536,
  output logic [6:0]   cmd_prb_start,
  output logic [6:0]   cmd_prb_count,
  output logic [3:0]   cmd_axc_local,
  output logic         cmd_weight_bank,
  input  logic         done,
  input  logic [5:0]   done_exponent,
  output logic         work_valid,
  output logic [1:0]   work_buffer,

  // WEIGHTS
  output logic         weight_valid,
  input  logic         weight_ready,
  output logic         weight_start,
  output logic [3:0]   weight_axc,
  output logic         weight_bank,
  output logic [6:0]   weight_prb,
  output logic [31:0]  weight_data,
  output logic         swap_valid,
  output logic [3:0]   swap_axc,
  output logic         swap_bank,
  output logic [7:0]   swap_symbol,
  output logic         take_valid,
  output logic [3:0]   take_axc,
  output logic [7:0]   take_symbol,
  output logic         retire_valid,
  output logic [7:0]   retire_symbol,
  input  logic [3*LANES-1:0] current_bank,

  // DRAIN
  output logic         drain_valid,
  output logic [1:0]   drain_buffer,
  output logic         read_enable,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,
  output logic         header_valid,
  input  logic         header_ready,
  output logic [63:0]  header_data,
  output logic [6:0]   header_prb_count,
  output logic         pair_valid,
  output logic [63:0]  pair_data,
  input  logic         prb_taken,

  output logic [2:0]   buffers_busy,
  output logic         ev_job_empty,
  output logic         ev_desc_stale,
  output logic         ev_desc_bad,
  output logic         ev_desc_overflow
);

  logic        section_valid;
  logic        section_ready;
  logic [3:0]  section_axc;
  logic [7:0]  section_symbol;
  logic [1:0]  section_kind;
  logic        section_final;
  logic [11:0] section_id;
  logic [6:0]  section_prb_start;
  logic [6:0]  section_prb_count;

  logic        match_valid;
  logic        match_ready;
  logic [3:0]  match_axc;
  logic [7:0]  match_symbol;
  logic        match_done;
  logic        match_run;
  logic        despread_found;
  logic [6:0]  despread_prb_start;
  logic [6:0]  despread_prb_count;
  logic        despread_done;
  logic [5:0]  despread_exponent;

  logic        drain_found;
  logic [1:0]  drain_kind;
  logic [11:0] drain_id;
  logic [6:0]  drain_prb_start;
  logic [6:0]  drain_prb_count;
  logic [5:0]  drain_section_exponent;
  logic        drain_release;
  logic [3:0]  drain_axc;
  logic [3:0]  drain_sf;
  logic [3:0]  drain_sym;
  logic        drain_n1536;
  logic [5:0]  drain_exponent;
  logic        drain_finished;

  message_decoder #(
    .LANES(LANES)
  ) u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_active(mbist_active),
    .carrier(carrier),
    .dsc_valid(dsc_valid),
    .dsc_ready(dsc_ready),
    .dsc_data(dsc_data),
    .dsc_first(dsc_first),
    .dsc_last(dsc_last),
    .section_valid(section_valid),
    .section_ready(section_ready),
    .section_axc(section_axc),
    .section_symbol(section_symbol),
    .section_kind(section_kind),
    .section_final(section_final),
    .section_id(section_id),
    .section_prb_start(section_prb_start),
    .section_prb_count(section_prb_count),
    .weight_valid(weight_valid),
    .weight_ready(weight_ready),
    .weight_start(weight_start),
    .weight_axc(weight_axc),
    .weight_bank(weight_bank),
    .weight_prb(weight_prb),
    .weight_data(weight_data),
    .swap_valid(swap_valid),
    .swap_axc(swap_axc),
    .swap_bank(swap_bank),
    .swap_symbol(swap_symbol),
    .ev_desc_bad(ev_desc_bad)
  );

  descriptor_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .append_valid(section_valid),
    .append_ready(section_ready),
    .append_axc(section_axc),
    .append_symbol(section_symbol),
    .append_kind(section_kind),
    .append_final(section_final),
    .append_id(section_id),
    .append_prb_start(section_prb_start),
    .append_prb_count(section_prb_count),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_axc(match_axc),
    .match_symbol(match_symbol),
    .match_buffer(work_buffer),
    .match_done(match_done),
    .match_run(match_run),
    .work_buffer(work_buffer),
    .despread_found(despread_found),
    .despread_prb_start(despread_prb_start),
    .despread_prb_count(despread_prb_count),
    .despread_done(despread_done),
    .despread_exponent(despread_exponent),
    .drain_buffer(drain_buffer),
    .drain_found(drain_found),
    .drain_kind(drain_kind),
    .drain_id(drain_id),
    .drain_prb_start(drain_prb_start),
    .drain_prb_count(drain_prb_count),
    .drain_exponent(drain_section_exponent),
    .drain_release(drain_release),
    .ev_desc_stale(ev_desc_stale),
    .ev_desc_overflow(ev_desc_overflow)
  );

  job_controller #(
    .LANES(LANES)
  ) u_jobs (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_active(mbist_active),
    .fill_valid(fill_valid),
    .fill_buffer(fill_buffer),
    .job_valid(job_valid),
    .job_buffer(job_buffer),
    .job_axc(job_axc),
    .job_sf(job_sf),
    .job_sym(job_sym),
    .job_n1536(job_n1536),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_idft(cmd_idft),
    .cmd_n1536(cmd_n1536),
    .cmd_prb_start(cmd_prb_start),
    .cmd_prb_count(cmd_prb_count),
    .cmd_axc_local(cmd_axc_local),
    .cmd_weight_bank(cmd_weight_bank),
    .done(done),
    .done_exponent(done_exponent),
    .work_valid(work_valid),
    .work_buffer(work_buffer),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_axc(match_axc),
    .match_symbol(match_symbol),
    .match_done(match_done),
    .match_run(match_run),
    .despread_found(despread_found),
    .despread_prb_start(despread_prb_start),
    .despread_prb_count(despread_prb_count),
    .despread_done(despread_done),
    .despread_exponent(despread_exponent),
    .take_valid(take_valid),
    .take_axc(take_axc),
    .take_symbol(take_symbol),
    .current_bank(current_bank),
    .drain_valid(drain_valid),
    .drain_buffer(drain_buffer),
    .drain_axc(drain_axc),
    .drain_sf(drain_sf),
    .drain_sym(drain_sym),
    .drain_n1536(drain_n1536),
    .drain_exponent(drain_exponent),
    .drain_finished(drain_finished),
    .buffers_busy(buffers_busy),
    .ev_job_empty(ev_job_empty)
  );

  drain_reader u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .drain_valid(drain_valid),
    .drain_axc(drain_axc),
    .drain_sf(drain_sf),
    .drain_sym(drain_sym),
    .drain_n1536(drain_n1536),
    .drain_exponent(drain_exponent),
    .drain_finished(drain_finished),
    .section_found(drain_found),
    .section_kind(drain_kind),
    .section_id(drain_id),
    .section_prb_start(drain_prb_start),
    .section_prb_count(drain_prb_count),
    .section_exponent(drain_section_exponent),
    .section_release(drain_release),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_data(read_data),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_data(header_data),
    .header_prb_count(header_prb_count),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .prb_taken(prb_taken)
  );

  // Every FFT end retires the tile's pending swaps that the job has reached.
  assign retire_valid = match_valid;
  assign retire_symbol = match_symbol;

endmodule
