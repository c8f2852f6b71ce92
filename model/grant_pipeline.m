const
  WINDOWS: 3;                      -- windows per transfer
  WINDOW_LENGTH: 3;                -- FIFO entries per window in the model (SOP, body, last EOP)
  COMMAND_LENGTH: 2;
  LATENCY_BOUND: 8;

type
  RxSymbol: enum { RX_IDLE, RX_FCRDY };
  TxSymbol: enum { TX_IDLE, TX_WINDOW_SOP, TX_WINDOW_BODY, TX_WINDOW_EOP, TX_COMMAND, TX_FCREQ };
  Framer: enum { FRAMER_IDLE, FRAMER_WINDOW, FRAMER_COMMAND };
  Count: 0..WINDOWS;
  Position: 0..WINDOW_LENGTH - 1;
  Latency: 0..LATENCY_BOUND + 1;

var
  -- RX AND FLOW CONTROL
  rx_register: RxSymbol;           -- RX input register
  decode_register: RxSymbol;
  detect_register: boolean;        -- FC detect register
  grant_pending: boolean;

  -- TX FRAMER
  framer: Framer;                  -- framer start register
  position: Position;              -- next FIFO entry to read
  window_count: Count;
  fcreq_sent: boolean;
  encode_register: TxSymbol;       -- FIFO read and encode
  tx_register: TxSymbol;           -- TX output register

  -- CORE SIDE
  windows_staged: Count;
  window_waiting: boolean;         -- window-start entry at the FIFO head, visible to the link
  command_waiting: boolean;
  commands_left: 0..1;

  -- CARD
  grants_sent: Count;
  card_grant_out: boolean;         -- grant sent, SOP not yet seen at the TX pins
  windows_seen: Count;

  -- GRANT LATENCY
  timing: boolean;
  latency: Latency;

-- WORD CLOCK

ruleset rx_pin: RxSymbol; stage: boolean; command_arrives: boolean do
  rule "word clock"
    (rx_pin = RX_FCRDY -> (!card_grant_out & grants_sent < WINDOWS))
    & (stage -> (!window_waiting & windows_staged < WINDOWS))
    & (command_arrives -> (!command_waiting & commands_left > 0))
  ==>
  var
    next_framer: Framer;
    next_position: Position;
    next_encode: TxSymbol;
    grant_available: boolean;
    grant_take: boolean;
    uncontended: boolean;
  begin
    -- PINS: what the card sees
    if tx_register = TX_WINDOW_SOP then
      if !card_grant_out then
        error "window started without a grant";
      endif;
      if timing & latency > LATENCY_BOUND then
        error "grant latency over the bound";
      endif;
      card_grant_out := false;
      windows_seen := windows_seen + 1;
      timing := false;
      undefine latency;
    endif;

    uncontended := window_waiting & framer = FRAMER_IDLE & !command_waiting & !grant_pending;

    -- FRAMER START, FIFO READ AND ENCODE
    grant_available := grant_pending | detect_register;
    grant_take := false;
    next_framer := framer;
    next_position := position;
    next_encode := TX_IDLE;
    switch framer
    case FRAMER_IDLE:
      if command_waiting then
        command_waiting := false;
        next_framer := FRAMER_COMMAND;
        timing := false;
        undefine latency;
      elsif window_waiting & grant_available then
        grant_take := true;
        window_waiting := false;
        window_count := (window_count + 1) % (WINDOWS + 1);
        next_framer := FRAMER_WINDOW;
      elsif window_waiting & !fcreq_sent then
        fcreq_sent := true;
        next_encode := TX_FCREQ;
      endif;
    case FRAMER_WINDOW:
      if position = 0 then
        next_encode := TX_WINDOW_SOP;
      elsif position = WINDOW_LENGTH - 1 then
        next_encode := TX_WINDOW_EOP;
      else
        next_encode := TX_WINDOW_BODY;
      endif;
      if position = WINDOW_LENGTH - 1 then
        next_framer := FRAMER_IDLE;
        next_position := 0;
      else
        next_position := position + 1;
      endif;
    case FRAMER_COMMAND:
      next_encode := TX_COMMAND;
      if position = COMMAND_LENGTH - 1 then
        next_framer := FRAMER_IDLE;
        next_position := 0;
      else
        next_position := position + 1;
      endif;
    endswitch;

    -- PENDING GRANT: a grant taken through the bypass is not also kept
    if grant_pending then
      if grant_take then
        grant_pending := detect_register;
      elsif detect_register then
        error "second pending grant";
      endif;
    else
      grant_pending := detect_register & !grant_take;
    endif;

    -- REGISTERS
    tx_register := encode_register;
    encode_register := next_encode;
    framer := next_framer;
    position := next_position;
    detect_register := decode_register = RX_FCRDY;
    decode_register := rx_register;
    rx_register := rx_pin;

    -- CARD
    if rx_pin = RX_FCRDY then
      card_grant_out := true;
      grants_sent := grants_sent + 1;
      if uncontended then
        timing := true;
        latency := 1;
      endif;
    elsif timing then
      if latency > LATENCY_BOUND then
        error "grant latency over the bound";
      endif;
      latency := latency + 1;
    endif;

    -- CORE SIDE
    if stage then
      window_waiting := true;
      windows_staged := windows_staged + 1;
      fcreq_sent := false;
    endif;
    if command_arrives then
      command_waiting := true;
      commands_left := commands_left - 1;
    endif;
  end;
end;

startstate
begin
  rx_register := RX_IDLE;
  decode_register := RX_IDLE;
  detect_register := false;
  grant_pending := false;
  framer := FRAMER_IDLE;
  position := 0;
  window_count := 0;
  fcreq_sent := false;
  encode_register := TX_IDLE;
  tx_register := TX_IDLE;
  windows_staged := 0;
  window_waiting := false;
  command_waiting := false;
  commands_left := 1;
  grants_sent := 0;
  card_grant_out := false;
  windows_seen := 0;
  timing := false;
  undefine latency;
end;

-- PROPERTIES

-- The count moves when the framer starts and the card sees the SOP three clocks later.
invariant "window count follows the windows started"
  window_count = windows_seen
  | (window_count = windows_seen + 1
     & (framer = FRAMER_WINDOW | encode_register = TX_WINDOW_SOP | tx_register = TX_WINDOW_SOP));

invariant "no window without a grant"
  windows_seen <= grants_sent;

liveness "every staged window is sent"
  windows_seen = WINDOWS;
