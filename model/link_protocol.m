const
  WINDOWS: 2;                      -- windows per transfer

type
  Mode: enum { FULL_DUPLEX, HALF_DUPLEX };
  Transfer: enum { NO_TRANSFER, WRITE_TRANSFER, READ_TRANSFER };
  Command: enum { NO_COMMAND, WRITE_COMMAND, READ_COMMAND, STOP_COMMAND };
  Kind: enum { IDL, CMD_WRITE, CMD_READ, CMD_STOP, RES, FCREQ, FCRDY,
               WINDOW_START, WINDOW_END, WINDOW_CUT, DIRSW };
  Abort: enum { NOT_ABORTING, ABORT_REQUESTED, ABORT_ACKNOWLEDGED };
  Window: 1..WINDOWS;
  NextWindow: 1..WINDOWS + 1;

  Message: record
    kind: Kind;
    window: Window;                -- defined for window messages only
  end;

  -- one-place lane channel in one direction
  Channel: record
    busy: boolean;
    message: Message;
  end;

var
  mode: Mode;
  to_card: Channel;
  to_host: Channel;

  -- HOST, CORE SIDE
  host_transfer: Transfer;
  host_command: Command;           -- command waiting in the command FIFO
  host_response_due: boolean;
  host_stage: NextWindow;          -- next window to stage
  host_send: NextWindow;           -- next window to send
  host_receive: NextWindow;        -- next read window expected
  host_receive_granted: boolean;   -- read window granted, not yet complete
  host_receive_in_window: boolean;
  host_receive_request: boolean;   -- core asks the link to send FCRDY
  host_dropping: boolean;          -- after an abort, data is dropped up to the next response
  host_abort: Abort;
  host_stop_needed: boolean;
  aborts_left: 0..1;               -- later aborts would hide a stuck link

  -- HOST, LINK SIDE
  host_staged: boolean;            -- window-start entry at the head of the TX FIFO
  host_in_window: boolean;
  host_grant: boolean;             -- the one pending grant
  host_fcreq_sent: boolean;
  host_owns: boolean;              -- half duplex lane ownership
  host_sent: boolean;              -- sent a symbol other than IDL since taking the lanes

  -- CARD
  card_transfer: Transfer;
  card_response_due: boolean;
  card_owns: boolean;
  card_granted: 0..WINDOWS;        -- write windows granted so far
  card_grant_out: boolean;         -- grant sent, window start not yet seen
  card_next: NextWindow;
  card_receive_in_window: boolean;
  card_read_grant: boolean;
  card_send_in_window: boolean;

-- CHANNELS

procedure Transmit(var channel: Channel; kind: Kind);
begin
  assert !channel.busy "lane overrun";
  channel.busy := true;
  channel.message.kind := kind;
  undefine channel.message.window;
end;

procedure TransmitWindow(var channel: Channel; kind: Kind; window: Window);
begin
  Transmit(channel, kind);
  channel.message.window := window;
end;

procedure Consume(var channel: Channel);
begin
  channel.busy := false;
  undefine channel.message;
end;

-- HOST SENDING RULE

function HostMayDrive(): boolean;
begin
  return mode = FULL_DUPLEX | host_owns;
end;

-- Next symbol group the host link puts on its lanes, IDL if none.
function HostNext(): Kind;
begin
  if host_in_window then
    if host_abort = ABORT_REQUESTED then
      return WINDOW_CUT;
    else
      return WINDOW_END;
    endif;
  endif;

  if host_abort = NOT_ABORTING then
    if host_command = WRITE_COMMAND then return CMD_WRITE; endif;
    if host_command = READ_COMMAND then return CMD_READ; endif;
    if host_command = STOP_COMMAND then return CMD_STOP; endif;
    if host_receive_request then return FCRDY; endif;
    if host_staged & host_grant then return WINDOW_START; endif;
    if host_staged & !host_grant & !host_fcreq_sent then return FCREQ; endif;
  endif;

  if mode = HALF_DUPLEX & host_sent then
    return DIRSW;
  endif;
  return IDL;
end;

procedure ClearHostTransfer();
begin
  host_transfer := NO_TRANSFER;
  undefine host_stage;
  undefine host_send;
  undefine host_receive;
  host_receive_granted := false;
  host_receive_in_window := false;
end;

rule "host link sends"
  HostMayDrive() & !to_card.busy & HostNext() != IDL
==>
var
  kind: Kind;
begin
  kind := HostNext();
  switch kind
  case CMD_WRITE, CMD_READ, CMD_STOP:
    Transmit(to_card, kind);
    host_command := NO_COMMAND;
    host_response_due := true;
    host_grant := false;           -- a grant held here is stale

  case FCRDY:
    Transmit(to_card, FCRDY);
    host_receive_request := false;
    host_receive_granted := true;

  case WINDOW_START:
    TransmitWindow(to_card, WINDOW_START, host_send);
    host_grant := false;
    host_staged := false;
    host_in_window := true;

  case WINDOW_END:
    TransmitWindow(to_card, WINDOW_END, host_send);
    host_in_window := false;
    if host_send = WINDOWS then
      ClearHostTransfer();
    else
      host_send := host_send + 1;
    endif;

  case WINDOW_CUT:
    TransmitWindow(to_card, WINDOW_CUT, host_send);
    host_in_window := false;

  case FCREQ:
    Transmit(to_card, FCREQ);
    host_fcreq_sent := true;

  case DIRSW:
    Transmit(to_card, DIRSW);
    host_owns := false;
    host_sent := false;
  endswitch;

  if mode = HALF_DUPLEX & kind != DIRSW then
    host_sent := true;
  endif;
end;

-- HOST RECEIVING

rule "host link receives"
  to_host.busy
==>
var
  message: Message;
begin
  message := to_host.message;
  Consume(to_host);

  if mode = HALF_DUPLEX & host_owns then
    error "card drove the lanes while the host owns them";
  endif;

  switch message.kind
  case RES:
    if !host_response_due then
      error "response without a command";
    endif;
    host_response_due := false;
    host_dropping := false;

  case FCRDY:
    if host_abort != NOT_ABORTING then
      -- dropped during the abort handshake
    elsif host_grant then
      error "second pending grant";
    else
      host_grant := true;
    endif;

  case WINDOW_START:
    if !host_dropping then
      if host_transfer != READ_TRANSFER | !host_receive_granted | host_receive_in_window then
        error "read window not granted";
      endif;
      if message.window != host_receive then
        error "read window out of order";
      endif;
      host_receive_in_window := true;
    endif;

  case WINDOW_END:
    if !host_dropping then
      if !host_receive_in_window then
        error "read window end without its start";
      endif;
      if message.window != host_receive then
        error "read window end out of order";
      endif;
      host_receive_in_window := false;
      host_receive_granted := false;
      if host_receive = WINDOWS then
        ClearHostTransfer();
      else
        host_receive := host_receive + 1;
      endif;
    endif;

  case WINDOW_CUT:
    if !host_dropping then
      error "read window cut while not aborting";
    endif;

  case DIRSW:
    if mode = FULL_DUPLEX | host_owns then
      error "DIRSW unexpected";
    endif;
    host_owns := true;
    host_sent := false;
    host_fcreq_sent := false;      -- FCREQ again in every turn

  else
    error "symbol unexpected at the host";
  endswitch;
end;

-- HOST CORE SIDE

ruleset direction: Transfer do
  rule "core starts a transfer"
    direction != NO_TRANSFER & host_transfer = NO_TRANSFER & host_command = NO_COMMAND
    & !host_response_due & host_abort = NOT_ABORTING & !host_stop_needed & !host_dropping
  ==>
  begin
    host_transfer := direction;
    if direction = WRITE_TRANSFER then
      host_command := WRITE_COMMAND;
    else
      host_command := READ_COMMAND;
    endif;
    host_stage := 1;
    host_send := 1;
    host_receive := 1;
  end;
end;

-- The whole window's payload is in the data buffer, so its first entry goes into the TX FIFO.
rule "core stages a window"
  host_transfer = WRITE_TRANSFER & host_abort = NOT_ABORTING & !host_staged
  & host_stage <= WINDOWS
==>
begin
  host_staged := true;
  host_fcreq_sent := false;
  host_stage := host_stage + 1;
end;

-- The data buffer is empty, so the core asks for one read window.
rule "core requests a read window"
  host_transfer = READ_TRANSFER & host_command = NO_COMMAND & !host_response_due
  & host_abort = NOT_ABORTING & !host_receive_granted & !host_receive_request
==>
begin
  host_receive_request := true;
end;

rule "core requests an abort"
  host_transfer != NO_TRANSFER & host_abort = NOT_ABORTING & aborts_left > 0
==>
begin
  aborts_left := aborts_left - 1;
  host_abort := ABORT_REQUESTED;
  host_dropping := true;
  host_receive_granted := false;
  host_receive_in_window := false;
end;

-- The link drops the pending grant, the staged window, an unsent FCRDY and any queued command.
rule "link acknowledges the abort"
  host_abort = ABORT_REQUESTED & !host_in_window
==>
begin
  host_grant := false;
  host_staged := false;
  host_fcreq_sent := false;
  host_receive_request := false;
  host_command := NO_COMMAND;
  host_abort := ABORT_ACKNOWLEDGED;
end;

rule "core completes the abort"
  host_abort = ABORT_ACKNOWLEDGED & !host_response_due
==>
begin
  ClearHostTransfer();
  host_abort := NOT_ABORTING;
  host_stop_needed := true;
end;

rule "software sends a stop command"
  host_stop_needed & host_abort = NOT_ABORTING & host_command = NO_COMMAND & !host_response_due
==>
begin
  host_command := STOP_COMMAND;
  host_stop_needed := false;
end;

-- CARD RECEIVING

rule "card receives"
  to_card.busy
==>
var
  message: Message;
begin
  message := to_card.message;
  Consume(to_card);

  if mode = HALF_DUPLEX & card_owns then
    error "host drove the lanes while the card owns them";
  endif;

  switch message.kind
  case CMD_WRITE, CMD_READ, CMD_STOP:
    if card_response_due then
      error "second command before the response";
    endif;
    if card_receive_in_window then
      error "command inside a window";
    endif;
    if card_send_in_window & message.kind != CMD_STOP then
      error "transfer command while the card sends a window";
    endif;
    card_grant_out := false;
    card_read_grant := false;
    card_response_due := true;
    switch message.kind
    case CMD_WRITE:
      card_transfer := WRITE_TRANSFER;
      card_granted := 0;
      card_next := 1;
    case CMD_READ:
      card_transfer := READ_TRANSFER;
      card_granted := 0;
      card_next := 1;
    else
      card_transfer := NO_TRANSFER;
      if !card_send_in_window then
        undefine card_next;
        undefine card_granted;
      endif;
    endswitch;

  case FCREQ:
    if card_transfer != WRITE_TRANSFER then
      error "FCREQ outside a write transfer";
    endif;

  case FCRDY:
    if card_transfer != READ_TRANSFER | card_read_grant | card_send_in_window then
      error "read grant unexpected";
    endif;
    card_read_grant := true;

  case WINDOW_START:
    if card_transfer != WRITE_TRANSFER | !card_grant_out then
      error "window started without a grant";
    endif;
    if card_receive_in_window then
      error "window start inside a window";
    endif;
    if message.window != card_next then
      error "window out of order";
    endif;
    card_grant_out := false;
    card_receive_in_window := true;

  case WINDOW_END:
    if !card_receive_in_window then
      error "window end without its start";
    endif;
    if message.window != card_next then
      error "window end out of order";
    endif;
    card_receive_in_window := false;
    if card_next = WINDOWS then
      card_transfer := NO_TRANSFER;
      undefine card_next;
      undefine card_granted;
    else
      card_next := card_next + 1;
    endif;

  case WINDOW_CUT:
    if !card_receive_in_window then
      error "window cut without its start";
    endif;
    if message.window != card_next then
      error "window cut out of order";
    endif;
    card_receive_in_window := false;
    card_transfer := NO_TRANSFER;
    undefine card_next;
    undefine card_granted;

  case DIRSW:
    if mode = FULL_DUPLEX | card_owns then
      error "DIRSW unexpected at the card";
    endif;
    card_owns := true;

  else
    error "symbol unexpected at the card";
  endswitch;
end;

-- CARD SENDING

function CardMayDrive(): boolean;
begin
  return (mode = FULL_DUPLEX | card_owns) & !to_host.busy;
end;

rule "card sends the response"
  CardMayDrive() & card_response_due & !card_send_in_window
==>
begin
  Transmit(to_host, RES);
  card_response_due := false;
end;

-- The card grants when its buffer has room, so this rule stands for any delay.
rule "card grants a write window"
  CardMayDrive() & card_transfer = WRITE_TRANSFER & !card_response_due
  & !card_grant_out & card_granted < WINDOWS
==>
begin
  Transmit(to_host, FCRDY);
  card_grant_out := true;
  card_granted := card_granted + 1;
end;

rule "card starts a read window"
  CardMayDrive() & card_transfer = READ_TRANSFER & card_read_grant
  & !card_send_in_window & !card_response_due
==>
begin
  TransmitWindow(to_host, WINDOW_START, card_next);
  card_read_grant := false;
  card_send_in_window := true;
end;

-- A stop command inside a read window cuts it.
rule "card ends its read window"
  CardMayDrive() & card_send_in_window
==>
begin
  card_send_in_window := false;
  if card_transfer = READ_TRANSFER then
    TransmitWindow(to_host, WINDOW_END, card_next);
    if card_next = WINDOWS then
      card_transfer := NO_TRANSFER;
      undefine card_next;
      undefine card_granted;
    else
      card_next := card_next + 1;
    endif;
  else
    TransmitWindow(to_host, WINDOW_CUT, card_next);
    undefine card_next;
    undefine card_granted;
  endif;
end;

-- The card hands the lanes back as soon as it owes no response and no granted read window.
rule "card hands the lanes back"
  mode = HALF_DUPLEX & card_owns & !to_host.busy & !card_response_due
  & !card_send_in_window & !card_read_grant
==>
begin
  Transmit(to_host, DIRSW);
  card_owns := false;
end;

-- START

ruleset start_mode: Mode; start_aborts: 0..1 do
  startstate
  begin
    mode := start_mode;
    aborts_left := start_aborts;
    Consume(to_card);
    Consume(to_host);

    host_command := NO_COMMAND;
    host_response_due := false;
    ClearHostTransfer();
    host_receive_request := false;
    host_dropping := false;
    host_abort := NOT_ABORTING;
    host_stop_needed := false;
    host_staged := false;
    host_in_window := false;
    host_grant := false;
    host_fcreq_sent := false;
    host_owns := mode = HALF_DUPLEX;
    host_sent := false;

    card_transfer := NO_TRANSFER;
    card_response_due := false;
    card_owns := false;
    undefine card_granted;
    card_grant_out := false;
    undefine card_next;
    card_receive_in_window := false;
    card_read_grant := false;
    card_send_in_window := false;
  end;
end;

-- PROPERTIES

invariant "never both sides driving"
  !(host_owns & card_owns);

invariant "full duplex has no lane owner"
  mode = FULL_DUPLEX -> (!host_owns & !card_owns);

invariant "at most one command in flight"
  !(host_response_due & host_command != NO_COMMAND & host_abort = NOT_ABORTING);

liveness "the slot can always return to idle"
  host_transfer = NO_TRANSFER & host_command = NO_COMMAND & !host_response_due
  & host_abort = NOT_ABORTING & !host_stop_needed
  & card_transfer = NO_TRANSFER & !card_response_due
  & !to_card.busy & !to_host.busy;
