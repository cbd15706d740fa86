module payload_scoreboard
  import mll_tb_pkg::*;
#(
  parameter string NAME = "scoreboard",
  parameter logic [3:0] DIRECTION = DIR_TO_FAR
);

  typedef struct {
    int unsigned index;
    bit droppable;
    longint accepted_cycle;
  } entry_t;

  entry_t pending [$];
  int accepted = 0;
  int arrived = 0;
  int dropped = 0;
  int errors = 0;
  longint last_arrival_cycle = -1;

  // payloads fill_first to fill_last carry fill_word in the lane words set in fill_lanes (1 to 6,
  // the lanes that hold payload bits alone)
  logic [63:0] fill_word = '0;
  logic [7:0] fill_lanes = '0;
  int unsigned fill_first = 1;
  int unsigned fill_last = 0;

  function automatic logic [447:0] expected_payload(int unsigned index);
    logic [447:0] payload;
    payload = make_payload(DIRECTION, index);
    if (index >= fill_first && index <= fill_last)
      for (int l = 1; l < LANES - 1; l++)
        if (fill_lanes[l])
          payload[64*l - 32 +: 64] = fill_word;
    return payload;
  endfunction

  task automatic report_error(string text);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $time, NAME, text);
  endtask

  function automatic void accept(int unsigned index, longint cycle, bit droppable = 0);
    entry_t entry;
    entry.index = index;
    entry.droppable = droppable;
    entry.accepted_cycle = cycle;
    pending.push_back(entry);
    accepted++;
  endfunction

  // after a reset of either end, payloads still in flight may be lost
  function automatic void mark_all_droppable();
    foreach (pending[i])
      pending[i].droppable = 1;
  endfunction

  task automatic arrive(logic [447:0] payload, longint cycle);
    int unsigned index;
    index = payload[31:0];
    arrived++;
    last_arrival_cycle = cycle;
    if (payload != expected_payload(index)) begin
      if (payload_tagged(payload, DIRECTION) || (index >= fill_first && index <= fill_last))
        report_error($sformatf("payload %0d arrived corrupted", index));
      else
        report_error($sformatf("payload that was never sent: %h", payload[63:0]));
      return;
    end
    while (pending.size() > 0 && pending[0].index != index && pending[0].droppable) begin
      void'(pending.pop_front());
      dropped++;
    end
    if (pending.size() == 0) begin
      report_error($sformatf("payload %0d arrived but nothing is outstanding (duplicate)", index));
      return;
    end
    if (pending[0].index != index) begin
      report_error($sformatf("payload %0d arrived, expected %0d (out of order, duplicate or lost)",
                             index, pending[0].index));

      // resynchronise on a later entry so that one loss is reported once
      foreach (pending[i])
        if (pending[i].index == index) begin
          repeat (i + 1)
            void'(pending.pop_front());
          break;
        end
      return;
    end
    void'(pending.pop_front());
  endtask

  // payloads from index on were held ahead of the header stage, which no initialisation empties
  function automatic void keep_from(int unsigned index);
    foreach (pending[i])
      if (pending[i].index >= index)
        pending[i].droppable = 0;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (pending[i])
      if (!pending[i].droppable)
        count++;
    return count;
  endfunction

  task automatic final_check();
    int count;
    count = outstanding();
    if (count > 0)
      report_error($sformatf("%0d payloads never arrived, the oldest is %0d accepted at cycle %0d",
                             count, pending[0].index, pending[0].accepted_cycle));
  endtask

endmodule
