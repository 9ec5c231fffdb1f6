    - fabric_request + NET fabric_request + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47052 159258 ) N ;
    - fabric_request_lane[2] + NET fabric_request_lane[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47148 159258 ) N ;
    - fabric_request_lane[1] + NET fabric_request_lane[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47244 159258 ) N ;
    - fabric_request_lane[0] + NET fabric_request_lane[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47340 159258 ) N ;
    - fabric_request_slot[1] + NET fabric_request_slot[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47436 159258 ) N ;
    - fabric_request_slot[0] + NET fabric_request_slot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47532 159258 ) N ;
    - fabric_beat + NET fabric_beat + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47628 159258 ) N ;
    - fabric_beat_last + NET fabric_beat_last + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47724 159258 ) N ;
    - fabric_beat_lane[2] + NET fabric_beat_lane[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47820 159258 ) N ;
    - fabric_beat_lane[1] + NET fabric_beat_lane[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47916 159258 ) N ;
    - fabric_beat_lane[0] + NET fabric_beat_lane[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48012 159258 ) N ;
    - fabric_beat_slot[1] + NET fabric_beat_slot[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48108 159258 ) N ;
    - fabric_beat_slot[0] + NET fabric_beat_slot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48204 159258 ) N ;
