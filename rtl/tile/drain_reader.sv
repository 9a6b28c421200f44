// Drain reader for the sections of the drain buffer, in descriptor order and pairs in natural order.
module drain_reader (
  input  logic         clk,
  input  logic         rst_n,

  // JOB
  input  logic         drain_valid,
  input  logic [3:0]   drain_axc,
  input  logic [3:0]   drain_sf,
  input  logic [3:0]   drain_sym,
  input  logic         drain_n1536,
  input  logic [5:0]   drain_exponent,
  output logic         drain_finished,

  // DESCRIPTORS
  input  logic         section_found,
  input  logic [1:0]   section_kind,
  input  logic [11:0]  section_id,
  input  logic [6:0]   section_prb_start,
  input  logic [6:0]   section_prb_count,
  input  logic [5:0]   section_exponent,
  output logic         section_release,

  // BUFFER READ
  output logic         read_enable,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,

  // PACKER
  output logic         header_valid,
  input  logic         header_ready,
  output logic [63:0]  header_data,
  output logic [6:0]   header_prb_count,
  output logic         pair_valid,
  output logic [63:0]  pair_data,
  input  logic         prb_taken      // a PRB has left the packer
);

  typedef enum logic [2:0] {
    IDLE,
    FIND,
    HEADER,
    READ,
    FINISH
  } step_t;

  step_t       step;
  logic [2:0]  settle;
  logic        time_domain;
  logic [6:0]  prb_start;
  logic [6:0]  prb_count;
  logic [6:0]  prb;
  logic [2:0]  slot;
  logic [1:0]  credits;       // PRBs the packer can still hold
  logic        credit;
  logic        issue;
  logic [5:0]  total_exponent;

  logic        section_setup;
  logic        address_ready;
  logic        data_valid;
  logic [1:0]  data_bank;

  // CREDITS
  // The packer holds two PRBs, one collecting and one in its block register, and returns a
  // credit when a block has left. A PRB starts only on a credit, so the reads of a section run
  // on from PRB to PRB without waiting for the packer.
  assign credit = (credits != 2'd0) || prb_taken;
  assign issue = (step == READ) && address_ready && ((slot != 3'd0) || credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + 2'(prb_taken) - 2'(issue && (slot == 3'd0));
    end
  end

  // SECTION SEQUENCE
  // Store queries take three register stages, so a query is read four cycles after an
  // update. By then the reads of the last section are done, so the job ends there.
  assign total_exponent = drain_exponent + ((section_kind == 2'd0) ? section_exponent : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      settle <= '0;
      time_domain <= 1'b0;
      prb_start <= '0;
      prb_count <= '0;
      prb <= '0;
      slot <= '0;
      section_setup <= 1'b0;
      drain_finished <= 1'b0;
      section_release <= 1'b0;
      header_valid <= 1'b0;
      header_data <= '0;
      header_prb_count <= '0;
    end else begin
      drain_finished <= 1'b0;
      section_release <= 1'b0;
      section_setup <= 1'b0;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (header_valid && header_ready) begin
        header_valid <= 1'b0;
      end
      case (step)
        IDLE: begin
          if (drain_valid) begin
            step <= FIND;
            settle <= 3'd4;
          end
        end
        FIND: begin
          if (settle == 3'd0) begin
            if (section_found) begin
              step <= HEADER;
              section_setup <= 1'b1;
              header_valid <= 1'b1;
              header_data <= {2'd0, drain_axc, drain_sf, drain_sym, section_kind, section_id, section_prb_start, section_prb_count, total_exponent, 16'd0};
              header_prb_count <= section_prb_count;
              time_domain <= section_kind == 2'd0;
              prb_start <= section_prb_start;
              prb_count <= section_prb_count;
            end else begin
              step <= FINISH;
              drain_finished <= 1'b1;
            end
          end
        end
        HEADER: begin
          if (header_valid && header_ready) begin
            step <= READ;
            prb <= '0;
            slot <= '0;
          end
        end
        READ: begin
          if (issue) begin
            if (slot == 3'd5) begin
              slot <= '0;
              prb <= prb + 7'd1;
              if (prb == prb_count - 7'd1) begin
                step <= FIND;
                settle <= 3'd4;
                section_release <= 1'b1;
              end
            end else begin
              slot <= slot + 3'd1;
            end
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // READ ADDRESS
  // The generator takes a section's fields the cycle after FIND registers them and then holds
  // the word of the next pair, so a read goes out the cycle after its issue.
  drain_address u_address (
    .clk(clk),
    .rst_n(rst_n),
    .setup(section_setup),
    .n1536(drain_n1536),
    .time_domain(time_domain),
    .prb_start(prb_start),
    .prb_count(prb_count),
    .ready(address_ready),
    .advance(read_enable),
    .bank(read_bank),
    .address(read_address)
  );

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      data_valid <= 1'b0;
      data_bank <= '0;
      pair_valid <= 1'b0;
    end else begin
      read_enable <= issue;
      data_valid <= read_enable;
      data_bank <= read_bank;
      pair_valid <= data_valid;
    end
  end

  // BANK SELECT
  always_ff @(posedge clk) begin
    if (data_valid) begin
      pair_data <= read_data[64*data_bank +: 64];
    end
  end

endmodule
