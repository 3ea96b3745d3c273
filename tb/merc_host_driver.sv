// Host side of the engine: presents queued M2S requests and BIRsp, takes S2M answers and snoops
module merc_host_driver (
  input  logic clk,
  input  longint cycle,
  input  logic drs_stall,
  input  logic ndr_stall,
  input  logic bisnp_stall,
  input  logic abort,
  input  logic capture,
  input  logic judge,

  output logic host_req_valid,
  input  logic host_req_ready,
  output logic host_req_opcode,
  output logic [45:0] host_req_addr,
  output logic [15:0] host_req_tag,

  output logic host_rwd_valid,
  input  logic host_rwd_ready,
  output logic [45:0] host_rwd_addr,
  output logic [15:0] host_rwd_tag,
  output logic [511:0] host_rwd_data,
  output logic [63:0] host_rwd_be,
  output logic host_rwd_poison,

  input  logic host_drs_valid,
  output logic host_drs_ready,
  input  logic [15:0] host_drs_tag,
  input  logic [511:0] host_drs_data,
  input  logic host_drs_poison,

  input  logic host_ndr_valid,
  output logic host_ndr_ready,
  input  logic [15:0] host_ndr_tag,
  input  logic host_ndr_opcode,

  input  logic host_bisnp_valid,
  output logic host_bisnp_ready,
  input  logic [45:0] host_bisnp_addr,
  input  logic [3:0] host_bisnp_id,
  input  logic host_bisnp_opcode,

  output logic host_birsp_valid,
  input  logic host_birsp_ready,
  output logic [3:0] host_birsp_id,
  output logic [1:0] host_birsp_opcode
);
  import merc_model::*;

  host_request req_current;
  host_request rwd_current;
  birsp_request birsp_current;

  logic last_drs_valid;
  logic last_drs_ready;
  logic [15:0] last_drs_tag;
  logic [511:0] last_drs_data;
  logic last_drs_poison;
  logic last_ndr_valid;
  logic last_ndr_ready;
  logic [15:0] last_ndr_tag;
  logic last_ndr_opcode;
  logic last_bisnp_valid;
  logic last_bisnp_ready;
  logic [45:0] last_bisnp_addr;
  logic [3:0] last_bisnp_id;
  logic last_bisnp_opcode;

  initial begin
    host_req_valid = 1'b0;
    host_req_opcode = 1'b0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_rwd_valid = 1'b0;
    host_rwd_addr = '0;
    host_rwd_tag = '0;
    host_rwd_data = '0;
    host_rwd_be = '0;
    host_rwd_poison = 1'b0;
    host_drs_ready = 1'b0;
    host_ndr_ready = 1'b0;
    host_bisnp_ready = 1'b0;
    host_birsp_valid = 1'b0;
    host_birsp_id = '0;
    host_birsp_opcode = '0;
    last_drs_valid = 1'b0;
    last_drs_ready = 1'b0;
    last_ndr_valid = 1'b0;
    last_ndr_ready = 1'b0;
    last_bisnp_valid = 1'b0;
    last_bisnp_ready = 1'b0;
    last_drs_tag = '0;
    last_drs_data = '0;
    last_drs_poison = 1'b0;
    last_ndr_tag = '0;
    last_ndr_opcode = 1'b0;
    last_bisnp_addr = '0;
    last_bisnp_id = '0;
    last_bisnp_opcode = 1'b0;
  end

  always @(posedge clk) begin
    engine_model m;
    m = merc_model::model;

    // transfers of the cycle that ends here
    if (host_req_valid && host_req_ready === 1'b1) begin
      if ($test$plusargs("trace_snoop")) begin
        $display("TRACE cycle %0d Req opcode %b addr %h tag %h", cycle, host_req_opcode, host_req_addr, host_req_tag);
      end
      m.accept_request(req_current, cycle);
      req_current = null;
    end
    if (host_rwd_valid && host_rwd_ready === 1'b1) begin
      if ($test$plusargs("trace_snoop")) begin
        $display("TRACE cycle %0d RwD addr %h tag %h be %h", cycle, host_rwd_addr, host_rwd_tag, host_rwd_be);
      end
      m.accept_request(rwd_current, cycle);
      rwd_current = null;
    end
    if (host_birsp_valid && host_birsp_ready === 1'b1) begin
      birsp_current.accepted = cycle;
      if ($test$plusargs("trace_snoop")) begin
        $display("TRACE cycle %0d BIRsp id %0d opcode %0d", cycle, host_birsp_id, host_birsp_opcode);
      end
      m.birsp_accepted++;
      birsp_current = null;
    end

    // S2M outputs are judged only once the engine's reset has acted
    if (judge) begin
      // a valid stays up with a stable payload until its transfer
      if (last_drs_valid === 1'b1 && last_drs_ready !== 1'b1) begin
        if (host_drs_valid !== 1'b1 || host_drs_tag !== last_drs_tag || host_drs_data !== last_drs_data ||
            host_drs_poison !== last_drs_poison) begin
          fail($sformatf("cycle %0d host_drs: valid dropped or payload changed before the transfer (tag %h)", cycle,
                         last_drs_tag));
        end
      end
      if (last_ndr_valid === 1'b1 && last_ndr_ready !== 1'b1) begin
        if (host_ndr_valid !== 1'b1 || host_ndr_tag !== last_ndr_tag || host_ndr_opcode !== last_ndr_opcode) begin
          fail($sformatf("cycle %0d host_ndr: valid dropped or payload changed before the transfer (tag %h)", cycle,
                         last_ndr_tag));
        end
      end
      if (last_bisnp_valid === 1'b1 && last_bisnp_ready !== 1'b1) begin
        if (host_bisnp_valid !== 1'b1 || host_bisnp_addr !== last_bisnp_addr || host_bisnp_id !== last_bisnp_id ||
            host_bisnp_opcode !== last_bisnp_opcode) begin
          fail($sformatf("cycle %0d host_bisnp: valid dropped or payload changed before the transfer", cycle));
        end
      end

      if (host_drs_valid === 1'b1) begin
        if ($isunknown({host_drs_tag, host_drs_poison})) begin
          fail($sformatf("cycle %0d host_drs: unknown tag or poison while valid", cycle));
        end else begin
          if (!(last_drs_valid === 1'b1 && last_drs_ready !== 1'b1) && m.reads.exists(host_drs_tag)) begin
            m.reads[host_drs_tag].first_valid = cycle;
          end
          if (host_drs_ready && capture) begin
            drs_record record;
            record = new();
            record.tag = host_drs_tag;
            record.data = host_drs_data;
            record.poison = host_drs_poison;
            record.cycle = cycle;
            m.drs_captured.push_back(record);
          end else if (host_drs_ready) begin
            m.drs(host_drs_tag, host_drs_data, host_drs_poison, cycle);
          end
        end
      end
      if (host_ndr_valid === 1'b1) begin
        if ($isunknown({host_ndr_tag, host_ndr_opcode})) begin
          fail($sformatf("cycle %0d host_ndr: unknown tag or opcode while valid", cycle));
        end else begin
          if (!(last_ndr_valid === 1'b1 && last_ndr_ready !== 1'b1)) begin
            m.ndr_valid(host_ndr_tag, host_ndr_opcode, cycle);
            if (m.updates.exists(host_ndr_tag)) begin
              m.updates[host_ndr_tag].first_valid = cycle;
            end
          end
          if (host_ndr_ready) begin
            m.ndr(host_ndr_tag, host_ndr_opcode, cycle);
          end
        end
      end
      if (host_bisnp_valid === 1'b1) begin
        if ($isunknown({host_bisnp_addr, host_bisnp_id, host_bisnp_opcode})) begin
          fail($sformatf("cycle %0d host_bisnp: unknown payload while valid", cycle));
        end else if (host_bisnp_ready) begin
          bisnp_event event_record;
          event_record = new();
          event_record.address = host_bisnp_addr;
          event_record.id = host_bisnp_id;
          event_record.opcode = host_bisnp_opcode;
          event_record.cycle = cycle;
          m.bisnp_seen.push_back(event_record);
          if ($test$plusargs("trace_snoop")) begin
            $display("TRACE cycle %0d BISnp addr %h id %0d opcode %b", cycle, host_bisnp_addr, host_bisnp_id,
                     host_bisnp_opcode);
          end
        end
      end

    end

    last_drs_valid = judge && host_drs_valid;
    last_drs_ready = host_drs_ready;
    last_drs_tag = host_drs_tag;
    last_drs_data = host_drs_data;
    last_drs_poison = host_drs_poison;
    last_ndr_valid = judge && host_ndr_valid;
    last_ndr_ready = host_ndr_ready;
    last_ndr_tag = host_ndr_tag;
    last_ndr_opcode = host_ndr_opcode;
    last_bisnp_valid = judge && host_bisnp_valid;
    last_bisnp_ready = host_bisnp_ready;
    last_bisnp_addr = host_bisnp_addr;
    last_bisnp_id = host_bisnp_id;
    last_bisnp_opcode = host_bisnp_opcode;

    // M2S: next request of each queue
    if (abort) begin
      m.req_queue.delete();
      m.rwd_queue.delete();
      m.birsp_queue.delete();
      req_current = null;
      rwd_current = null;
      birsp_current = null;
    end
    if (req_current == null && m.req_queue.size() > 0 && m.req_queue[0].not_before <= cycle + 1) begin
      req_current = m.req_queue.pop_front();
    end
    if (rwd_current == null && m.rwd_queue.size() > 0 && m.rwd_queue[0].not_before <= cycle + 1) begin
      rwd_current = m.rwd_queue.pop_front();
    end
    // a BIRsp that follows a MemWr goes out in the cycle after that write's transfer
    if (birsp_current == null && m.birsp_queue.size() > 0 && m.birsp_queue[0].not_before <= cycle + 1 &&
        (m.birsp_queue[0].follows == null || m.birsp_queue[0].follows.accepted >= 0)) begin
      birsp_current = m.birsp_queue.pop_front();
    end
    host_req_valid <= (req_current != null);
    if (req_current != null) begin
      host_req_opcode <= req_current.opcode;
      host_req_addr <= req_current.address;
      host_req_tag <= req_current.tag;
    end
    host_rwd_valid <= (rwd_current != null);
    if (rwd_current != null) begin
      host_rwd_addr <= rwd_current.address;
      host_rwd_tag <= rwd_current.tag;
      host_rwd_data <= rwd_current.data;
      host_rwd_be <= rwd_current.enables;
      host_rwd_poison <= rwd_current.poison;
    end
    host_birsp_valid <= (birsp_current != null);
    if (birsp_current != null) begin
      host_birsp_id <= birsp_current.id;
      host_birsp_opcode <= birsp_current.opcode;
    end

    host_drs_ready <= !drs_stall;
    host_ndr_ready <= !ndr_stall;
    host_bisnp_ready <= !bisnp_stall;
  end

endmodule
